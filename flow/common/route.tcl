# ============================================================================
# route.tcl  Fill and detailed routing
# ============================================================================

source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/common/built.tcl

open_built_stage 5_1_groute

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ============================================================================
# Fill
# ============================================================================

# Decaps and fillers go in before detailed routing, so that the router sees
# their metal. Each flavour's rows take fillers of that flavour, since their
# implants differ.
set fillers {}
foreach flavour $vt_flavours {
  foreach name $filler_cells {
    lappend fillers ${name}_ASAP7_75t_[vt_tag $flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

global_connect
save_stage 5_route
