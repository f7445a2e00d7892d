# ============================================================================
# shift_registers.tcl  Registers whose data pins are timed in a mode
# ============================================================================
# Reads a level's stage database and its SDC (or the trial SDC that
# BIN_SLICE_SDC or BINNER_SDC names) in REPORT_MODE, and counts the
# flip-flops whose D or SI pin has a hold check. A register that no clock
# edge reaches has none. Writes the count and the untimed registers, grouped
# by name with indices stripped, to REPORT. A report for the run records: it
# judges nothing.

source [file dirname [file normalize [info script]]]/session.tcl

set stage  $::env(STAGE)
set mode   $::env(REPORT_MODE)
set report $::env(REPORT)

read_timing_views fast
read_db $build_dir/$stage.odb
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set registers 0
set timed 0
set groups {}
set others 0
foreach cell [all_registers -edge_triggered -cells] {
  # SRAMs are registers to OpenSTA but have no D or SI pin
  set pins [get_pins -of_objects $cell -filter "lib_pin_name == D || lib_pin_name == SI"]
  if {[llength $pins] == 0} {
    incr others
    continue
  }
  incr registers
  set checked 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && abs($slack) < 1e20} {
      set checked 1
    }
  }
  if {$checked} {
    incr timed
  } else {
    regsub -all {\[[0-9]+\]} [get_full_name $cell] {[*]} group
    regsub {^spare_[0-9]+\.} $group {spare_*.} group
    dict incr groups $group
  }
}

set handle [open $report w]
puts $handle "level $level, stage $stage, mode $mode, SDC $sdc_file"
puts $handle [format "flip-flops %d, with a hold check at D or SI %d, without %d" \
                $registers $timed [expr {$registers - $timed}]]
puts $handle "other registers (SRAMs, no D or SI pin), not counted: $others"
foreach group [lsort [dict keys $groups]] {
  puts $handle [format "  %5d  %s" [dict get $groups $group] $group]
}
close $handle
puts "shift_registers: $registers flip-flops, $timed timed in $mode, report $report"
