# ============================================================================
# abstract.tcl  Abstract LEF or one corner's timing model
# ============================================================================

source [file dirname [file normalize [info script]]]/session.tcl

set view   $::env(VIEW)
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set stage  3_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}

# ============================================================================
# Abstract
# ============================================================================

if {$view eq "lef"} {
  read_db $build_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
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
read_constraints

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/${design}_$corner.lib
