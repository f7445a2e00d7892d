# ============================================================================
# abstract.tcl  Abstract LEF or one corner's timing model
# ============================================================================

source [file dirname [file normalize [info script]]]/session.tcl

set view     $::env(VIEW)
set corner   $::env(CORNER)
set stage    $::env(STAGE)
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir

# ============================================================================
# Abstract
# ============================================================================

if {$view eq "lef"} {
  read_db $build_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# ============================================================================
# Timing model
# ============================================================================

# Only this corner's Liberty is loaded: with several, every corner's model
# gets the slow clock-to-output.
read_timing_views $corner
read_db $build_dir/$stage.odb

# write_timing_model counts the clock port's driving cell into every arc, so
# the SDC leaves it out while views are written.
set ::env(WRITE_VIEWS) 1

# A routed level is timed with its tree and extracted parasitics, so that
# its arcs carry the real insertion delay; a placed one with ideal clocks.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
} else {
  read_constraints
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $view_dir/${design}_$corner.lib

# The mean arrival at the level's registers of each clock that reaches them,
# as timed here (no driving cell on the clock port, so an ideal edge at it).
# A top balances its own registers against these (cts.tcl), since the
# model's min and max clock tree paths give only the extremes.
set handle [open $view_dir/${design}_${corner}_clock.txt w]
puts $handle "# Mean register clock arrival (ps) of $design at $corner, written by flow/common/abstract.tcl"
foreach clock [all_clocks] {
  set name [get_property $clock name]
  puts $handle [format "%s %.2f" $name [mean_clock_arrival $name]]
}
close $handle

