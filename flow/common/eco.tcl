# ============================================================================
# eco.tcl  Timing report and repair on the routed database
# ============================================================================

# The routed layout's timing is reported with extracted parasitics and the
# layout passes on unchanged. The repair below runs only with ECO_REPAIR=1:
# in run 013 incremental global routing could not restore the routed nets'
# guides (GRT-0304), and detailed routing then met 785,448 violations in the
# slice and over a million at the top, so it is not part of the flow yet.
source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/common/built.tcl

open_built_stage 5_route

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Extracted timing
# ============================================================================

# The stage's database is written first, since extraction drops the
# router's patches.
save_stage 5_3_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_3_eco_before

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $build_dir/reports/5_3_eco_hold_$corner.txt
  report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
    > $build_dir/reports/5_3_eco_setup_$corner.txt
}

set misses [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0}]
if {!$misses || ![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "1"} {
  puts "eco: the routed layout stands unchanged"
  exit
}

# ============================================================================
# Net snapshot
# ============================================================================

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set before [net_pins]

# ============================================================================
# Repair
# ============================================================================

# Repair reads the extracted parasitics; nets that it changes are estimated.
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $eco_margin_ps
repair_timing -hold -hold_margin $eco_margin_ps -max_buffer_percent 5
detailed_placement
check_placement -verbose

# ============================================================================
# Reroute of the touched nets
# ============================================================================

set after [net_pins]
set touched 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets rerouted"

global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_3_congestion.rpt

# ============================================================================
# Fill and detailed route
# ============================================================================

set fillers {}
foreach flavour $vt_flavours {
  foreach name $filler_cells {
    lappend fillers ${name}_ASAP7_75t_[vt_tag $flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1

global_connect
save_stage 5_3_eco
