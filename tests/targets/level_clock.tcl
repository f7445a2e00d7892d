# ============================================================================
# level_clock.tcl  Port-register insertion and clock slew of a level
# ============================================================================

set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $repository/flow/common/platform.tcl

proc target_fail {message} {
  puts "targets: ERROR $message"
  exit 1
}

foreach name {TARGET_LEVEL TARGET_DATABASE TARGET_SPEF TARGET_SDC TARGET_CORNER TARGET_MODE TARGET_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    target_fail "$name is not set"
  }
}
set level    $::env(TARGET_LEVEL)
set corner   $::env(TARGET_CORNER)
set mode     $::env(TARGET_MODE)
set figures  $::env(TARGET_OUT)
source $repository/flow/$level/setup.tcl

foreach file [list $::env(TARGET_DATABASE) $::env(TARGET_SPEF) $::env(TARGET_SDC)] {
  if {![file isfile $file]} {
    target_fail "no file $file"
  }
}

# ============================================================================
# Views, layout and parasitics
# ============================================================================

source $platform_dir/liberty_suppressions.tcl
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [macro_liberty $macro]
}
foreach block $blocks {
  set view $::env(TARGET_VIEWS)/${block}_$corner.lib
  if {![file isfile $view]} {
    target_fail "no timing view $view"
  }
  read_liberty $view
}
read_db $::env(TARGET_DATABASE)
read_spef $::env(TARGET_SPEF)

# ============================================================================
# Constraints
# ============================================================================

# Clock-path slew limits are noted as the SDC sets them, so that the check
# applies as soon as the SDC carries one: a limit with -clock_path, or one
# without -data_path (on the design, it reaches the clock pins too).
set clock_slew_limits {}
rename ::set_max_transition ::target_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args || "-data_path" ni $args} {
    lassign [lsearch -all -inline -not -glob $args -*] value objects
    set names {}
    foreach object $objects {
      # A design is named by a string, not an object
      if {$object eq [current_design]} {
        lappend names $object
      } else {
        lappend names [get_name $object]
      }
    }
    lappend ::clock_slew_limits [list $value $names]
  }
  uplevel 1 [list ::target_set_max_transition {*}$args]
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TARGET_SDC)} message]} {
  target_fail "$::env(TARGET_SDC): $message"
}
set_propagated_clock [all_clocks]

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

set handle [open $figures w]
proc figure {name value} {
  puts $::handle [format "%-32s %s" $name $value]
}

# ============================================================================
# Insertion delay at the port registers
# ============================================================================

# Arrival at each register's active clock edge, midway between early and
# late, as the SDC's port budgets count it. SRAMs and slices are left out.
if {[info commands ::clock_arrival::latencies] eq ""} {
  target_fail "the SDC did not load the clock arrival helpers"
}
set skip [concat $macros $blocks]
set latencies [::clock_arrival::latencies $skip]

# scan_en reaches only the scan flip-flops' SE pins and the clock gates' test
# enables, so it names no port register.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
# Ports among the ends (feedthroughs, tied outputs) belong to no register.
set port_instances {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[get_ports -quiet [get_full_name $pin]] eq ""} {
    dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
  }
}

foreach clock [dict keys $latencies] {
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $port_instances [get_full_name [get_cells -of_objects $pin]]]} {
      lappend times [picoseconds [lindex [dict values $corners] 0]]
    }
  }
  if {[llength $times] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  figure insertion_${clock}_registers [llength $times]
  figure insertion_${clock}_min [format %.1f $low]
  figure insertion_${clock}_max [format %.1f $high]
  figure insertion_${clock}_mean [format %.1f $mean]
  figure insertion_${clock}_spread [format %.1f [expr {$high - $low}]]
}

# ============================================================================
# Clock-pin slew
# ============================================================================

# Every pin from the clock port to the register clock pins, clock gates and
# SRAM clock pins included, against the tightest limit on its clock.
figure clock_slew_limits [llength $clock_slew_limits]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit ""
  foreach entry $clock_slew_limits {
    lassign $entry value names
    set applies [expr {$name in $names}]
    foreach other $names {
      if {[get_clocks -quiet $other] eq ""} {
        set applies 1
      }
    }
    if {$applies && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [get_fanout -from [get_property $clock sources] -flat] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst_pin eq ""} {
    target_fail "no clock pin of $name has a slew"
  }
  figure clock_slew_${name}_limit $limit
  figure clock_slew_${name}_worst [format %.1f $worst]
  figure clock_slew_${name}_pin $worst_pin
}

close $handle
exit 0
