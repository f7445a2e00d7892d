# ============================================================================
# flat_session.tcl  Both levels linked flat in one OpenSTA session
# ============================================================================

set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $repository/flow/common/platform.tcl
source $repository/flow/binner/setup.tcl

# The kit's suppression list is written for OpenROAD's command name.
proc suppress_message {tool id} {
  suppress_msg $id
}

proc flat_fail {message} {
  puts "flat: ERROR $message"
  exit 1
}

proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
  return $::env($name)
}

proc flat_file {name} {
  set path [flat_setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    flat_fail "$name: no file $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

# The SRAMs have typical views only, and these serve every corner.
proc flat_read_views {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  foreach macro [concat $::macros $::block_macros] {
    read_liberty [macro_liberty $macro]
  }
}

# The slice module comes from the slice netlist, so every slice instance is
# linked as hierarchy and not as its timing model.
proc flat_link {top_netlist slice_netlist} {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design $::design
  foreach block $::blocks {
    set instances [get_cells -quiet -filter "ref_name == $block" *]
    if {[llength $instances] != 4} {
      flat_fail "[llength $instances] instances of $block at the top, 4 expected"
    }
    foreach instance $instances {
      if {![get_property $instance is_hierarchical]} {
        flat_fail "[get_full_name $instance] is linked as a leaf, not from the slice netlist"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, as in the
# sign-off. binner.sdc derates only the top's own SRAMs, so the slices' mask
# SRAMs get the 10% of their own SDC here.
proc flat_read_constraints {sdc mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    flat_fail "$sdc: $message"
  }
  set_propagated_clock [all_clocks]

  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
}

# A slice pin that the stitched SPEF left on no top net must be open at the
# top. Otherwise its top net has no parasitics, and OpenSTA would time the
# top driver through the slice's piece of the net alone.
proc flat_check_unjoined {list} {
  set handle [open $list]
  set pins [split [string trim [read $handle]] \n]
  close $handle
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      flat_fail "$list names $name, which is no pin of the flat design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      flat_fail "$name is on top net [get_full_name $net], which has no parasitics in the top SPEF"
    }
  }
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# FLAT_SPEF is the stitched SPEF of both levels, or "none" for a run on
# netlists alone, whose wires then count for nothing.
proc flat_open {corner mode} {
  set sdc [flat_file FLAT_SDC]
  set top_netlist [flat_file FLAT_TOP_NETLIST]
  set slice_netlist [flat_file FLAT_SLICE_NETLIST]
  set spef [flat_setting FLAT_SPEF]
  if {$spef ne "none"} {
    set spef [flat_file FLAT_SPEF]
  }

  if {[catch {flat_read_views $corner} message]} {
    flat_fail "views: $message"
  }
  if {[catch {flat_link $top_netlist $slice_netlist} message]} {
    flat_fail "link: $message"
  }
  if {$spef ne "none"} {
    if {[catch {read_spef $spef} message]} {
      flat_fail "$spef: $message"
    }
    flat_check_unjoined [flat_file FLAT_UNJOINED]
  }
  flat_read_constraints $sdc $mode
  return $spef
}
