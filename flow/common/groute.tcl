# ============================================================================
# groute.tcl  Global routing and repair on its parasitics
# ============================================================================

source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/common/built.tcl

open_built_stage 4_cts

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

estimate_parasitics -global_routing
report_stage 5_1_groute_before_repair

# The repaired design is routed again from scratch: incremental global
# routing during hold repair at the top stopped on a corrupt edge count
# (GRT-0228, usage 65525 of 3300).
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
detailed_placement
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/reports/5_1_congestion_repaired.rpt -verbose

estimate_parasitics -global_routing
check_placement -verbose
save_stage 5_1_groute
report_stage 5_1_groute

