# ============================================================================
# route_estimate.tcl  Global route of a placed level, for congestion
# ============================================================================

# A trial on the placed database, before the clock tree: the clock and the
# scan enable are still single unbuffered nets. Nothing is saved.
source [file dirname [file normalize [info script]]]/session.tcl

open_stage 3_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $build_dir/reports/3_place_congestion.rpt -allow_congestion -verbose
