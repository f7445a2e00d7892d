# ============================================================================
# binner.tcl  Top ECO with the ECO slice's timing views
# ============================================================================

# The top's RTL does not change. The frozen routed top is timed with the ECO
# slice's views, which give the newly read state pins setup and hold arcs.
# Where nothing misses, the frozen database stands unchanged; otherwise the
# stage stops, since a repair here would need its own reroute.

source [file dirname [file dirname [file normalize [info script]]]]/common/session.tcl
source $flow_dir/common/built.tcl

set start_dir [file normalize $::env(START_DIR)]
file mkdir $build_dir/reports

# ============================================================================
# Frozen top, ECO slice views
# ============================================================================

read_corner_views {slow fast}
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final.spef
}

# ============================================================================
# Checks
# ============================================================================

set misses {}
foreach corner {slow fast} {
  set setup [sta::worst_slack -corner $corner -max]
  set hold  [sta::worst_slack -corner $corner -min]
  puts [format "eco: %-4s setup %7.1f ps, hold %7.1f ps" $corner $setup $hold]
  if {$setup < 0} {
    lappend misses "setup at $corner"
  }
  if {$hold < 0} {
    lappend misses "hold at $corner"
  }
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/eco_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/eco_hold_$corner.txt
}

# The pins that the ECO slice reads anew, in all four placements
set state_pins {}
foreach slice [get_cells -filter "ref_name == bin_slice" *] {
  foreach bit {251 252 253 254 255} {
    lappend state_pins [get_pins [get_full_name $slice]/bcast_state\[$bit\]]
  }
}
puts "eco: [llength $state_pins] newly read slice pins"
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -to $state_pins -group_path_count 20 -endpoint_path_count 1 \
    -format end > $build_dir/reports/eco_state_pins_setup_$corner.txt
  report_checks -corner $corner -path_delay min -to $state_pins -group_path_count 20 -endpoint_path_count 1 \
    -format end > $build_dir/reports/eco_state_pins_hold_$corner.txt
}

# The fanout count crashes OpenROAD where no fanout limit is set, as at the
# top, whose Liberty and SDC set none.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[info exists ::max_fanout]} {
  incr electrical [sta::max_fanout_violation_count]
}
puts "eco: $electrical slew, load or fanout violations"
if {$electrical > 0} {
  lappend misses "$electrical slew, load or fanout violations"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_limits.txt

if {[llength $misses] > 0} {
  puts "eco: ERROR the frozen top misses with the ECO slice's views: [join $misses {, }]"
  exit 1
}

# ============================================================================
# Frozen database, netlist and parasitics
# ============================================================================

# Nothing misses, so the ECO top is the frozen top, byte for byte, placed
# around the ECO slice; only its GDS, streamed with the ECO slice's, differs.
foreach name {final.odb final.def final.v final.spef} {
  file copy -force $start_dir/$name $build_dir/$name
}
puts "eco: the frozen top stands unchanged"
