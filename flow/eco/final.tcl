# ============================================================================
# final.tcl  Database, netlist, parasitics and timing after a layout ECO
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/common/session.tcl
source $flow_dir/common/built.tcl

open_built_stage eco_swap

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# All three are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ============================================================================
# Parasitics
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# ============================================================================
# Reports
# ============================================================================

check_constraints final
report_stage final
report_clock_skew -digits 1 > $build_dir/reports/final_skew.txt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/final_hold_$corner.txt
}

# Paths through the cells that the ECO added or took from the spares, and
# through the nets whose pins it changed
proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}
set new_cells [read_names $build_dir/eco_cells.txt]
set pins {}
foreach name $new_cells {
  lappend pins {*}[get_pins -of_objects [get_cells $name]]
}
foreach name [read_names $build_dir/eco_nets.txt] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    lappend pins {*}[get_pins -of_objects $net]
  }
}
set new_pins {}
foreach pin [lsort -unique $pins] {
  if {![sta::is_clock $pin] && [get_property $pin lib_pin_name] ne "CLK"} {
    lappend new_pins $pin
  }
}

set handle [open $build_dir/reports/final_eco_timing.txt w]
puts $handle "new_cells        [llength $new_cells]"
set misses {}
foreach corner {slow fast} {
  foreach delay {max min} {
    set kind [dict get {max setup min hold} $delay]
    set all [get_property [find_timing_paths -corner $corner -path_delay $delay] slack]
    set paths [find_timing_paths -corner $corner -path_delay $delay -through $new_pins]
    set through [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    if {$through ne "none" && $through < 0} {
      lappend misses "$kind at $corner $through ps"
    }
    puts $handle [format "%-6s %-5s worst %7.1f ps, through new cells and changed nets %s ps" $kind $corner $all $through]
    report_checks -corner $corner -path_delay $delay -through $new_pins -group_path_count 10 \
      -fields {slew cap fanout} -format full_clock_expanded \
      > $build_dir/reports/final_new_${kind}_$corner.txt
  }
}
puts $handle "slew_violations  [sta::max_slew_violation_count]"
puts $handle "cap_violations   [sta::max_capacitance_violation_count]"
puts $handle "fanout_violations [sta::max_fanout_violation_count]"
puts $handle ""
puts $handle [join $new_cells "\n"]
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/final_limits.txt

set handle [open $build_dir/reports/final_eco_timing.txt]
puts [read $handle]
close $handle

# A miss on a new path stops the stage, and its database goes, so that make
# runs it again.
if {[llength $misses] > 0} {
  file delete $build_dir/final.odb
  error "eco: new paths miss timing: [join $misses {, }]"
}
