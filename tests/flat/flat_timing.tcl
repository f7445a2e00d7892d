# ============================================================================
# flat_timing.tcl  Setup and hold of both levels, one corner and mode
# ============================================================================

source [file dirname [file normalize [info script]]]/flat_session.tcl

set corner [flat_setting FLAT_CORNER]
set mode   [flat_setting FLAT_MODE]
set out    [flat_setting FLAT_OUT]
file mkdir $out

set spef [flat_open $corner $mode]
set failures {}

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Leaf loads of a driver, whether a pin or a top port, across the slice
# boundary
proc leaf_loads {name} {
  set driver [get_ports -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins -quiet $name]
  }
  if {$driver eq ""} {
    flat_fail "driver $name is neither a pin nor a port"
  }
  return [expr {[llength [get_fanout -from $driver -flat -pin_levels 1]] - 1}]
}

# ============================================================================
# Parasitics
# ============================================================================

# A driver without parasitics is allowed only when nothing loads it (clock
# tree dummy loads, spare gates, unread SRAM outputs and input ports).
set unannotated 0
if {$spef ne "none"} {
  report_parasitic_annotation -report_unannotated > $out/annotation.txt
  set handle [open $out/annotation.txt]
  set lines [split [read $handle] \n]
  close $handle
  set section ""
  set handle [open $out/unannotated.txt w]
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq ""} {
      flat_fail "unexpected line in the annotation report: $line"
    }
    if {$section eq "partial"} {
      puts $handle "$name  partially annotated"
      incr unannotated
    } elseif {[leaf_loads $name] > 0} {
      puts $handle "$name  loaded, not annotated"
      incr unannotated
    }
  }
  close $handle
  if {$section ne "partial"} {
    flat_fail "the annotation report has no summary of partially annotated drivers"
  }
  if {$unannotated > 0} {
    lappend failures "$unannotated loaded drivers without parasitics"
  }
}

# ============================================================================
# Constraints
# ============================================================================

check_setup -verbose > $out/check_setup.txt
if {[file size $out/check_setup.txt] > 0} {
  set handle [open $out/check_setup.txt]
  lappend failures "check_setup: [string trim [gets $handle]]"
  close $handle
}

# Register clock pins reached as data through the clock gates, SRAM inputs
# that the typical views give no check, and outputs with no leaf load (spare
# gates, dummy clock loads, top drivers of slice inputs that the slice does
# not read) are no endpoints of the design's paths. Every other unconstrained
# endpoint fails.
set sram_cells [concat $macros $block_macros]
set explained 0
set unexplained 0
set handle [open $out/unconstrained.txt w]
foreach path_end [find_timing_paths -unconstrained -path_group unconstrained \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  set reason ""
  if {[get_ports -quiet $name] eq ""} {
    if {[get_property $pin is_register_clock]} {
      set reason "register clock pin"
    } elseif {[get_property $pin direction] eq "output" && [leaf_loads $name] == 0} {
      set reason "output with no leaf load"
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $sram_cells} {
      set reason "SRAM input without a check"
    }
  }
  if {$reason eq ""} {
    puts $handle "$name  unexplained"
    incr unexplained
  } else {
    puts $handle "$name  $reason"
    incr explained
  }
}
close $handle
if {$unexplained > 0} {
  lappend failures "$unexplained unconstrained endpoints"
}

# ============================================================================
# Slack
# ============================================================================

set figures [dict create mode $mode corner $corner]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    flat_fail "no constrained $check path"
  }
  dict set figures ${check}_wns [picoseconds $worst]
  dict set figures ${check}_tns [picoseconds [sta::total_negative_slack_cmd $side]]
  dict set figures ${check}_failing [sta::endpoint_violation_count $side]
  if {$worst < 0} {
    lappend failures "negative $check slack"
  }
}

# ============================================================================
# Slew and load
# ============================================================================

# The limits of the cells' Liberty and of the SDC on every leaf pin of both
# levels: the slices' timing views carry none on their own pins, so only
# the flat design judges the first cells inside a slice.
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
dict set figures slew_violations $slew_count
dict set figures cap_violations $cap_count
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/limits_failing.txt
if {$slew_count > 0} {
  lappend failures "$slew_count pins over their slew limit"
}
if {$cap_count > 0} {
  lappend failures "$cap_count pins over their capacitance limit"
}

dict set figures unannotated $unannotated
dict set figures unconstrained_explained $explained
dict set figures unconstrained $unexplained

# Worst path of each group
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $out/hold.txt

# Every failing endpoint, one line each
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
  -format end -digits 1 > $out/setup_failing.txt
report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
  -format end -digits 1 > $out/hold_failing.txt

# ============================================================================
# Result
# ============================================================================

dict set figures verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set handle [open $out/figures.txt w]
dict for {key value} $figures {
  puts $handle [format "%-24s %s" $key $value]
}
foreach failure $failures {
  puts $handle [format "%-24s %s" failure $failure]
}
close $handle
puts "flat: $mode $corner [dict get $figures verdict]"
exit 0
