# ============================================================================
# built.tcl  Sessions of the stages from the clock tree on
# ============================================================================

# Sourced after session.tcl by the clock tree, routing, final and view
# stages. Settings of these stages are in the level's clock.tcl.
source $flow_dir/$level/clock.tcl

# Several corners in one session, for hold repair at the fast corner while
# setup is repaired at the slow one. Timing views are never written from
# such a session: they would all get the slow clock-to-output.
proc read_corner_views {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $::macros {
      read_liberty -corner $corner [macro_liberty $macro]
    }
    foreach block $::blocks {
      read_liberty -corner $corner [block_liberty $block $corner]
    }
  }
}

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's average of 51 ohm/um.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Stages after the clock tree: both corners, clocks propagated, and ports
# timed from the mean clock arrival at their registers.
proc open_built_stage {stage} {
  read_corner_views {slow fast}
  read_db $::build_dir/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_clock_wire_rc
}
