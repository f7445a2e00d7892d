# ============================================================================
# export_stage.tcl  Netlist and estimated parasitics of a stage
# ============================================================================

# Stands in for a level's final.v and final.spef before the level is routed.
# DATABASE is the stage, NETLIST the netlist to write; SPEF, when set, gets
# the placement estimate. VIEWS holds the slice's timing views, which the top
# needs for the estimate.
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $repository/flow/common/platform.tcl

foreach name {DATABASE NETLIST} {
  if {![info exists ::env($name)]} {
    error "export_stage: $name is not set"
  }
}
if {![file exists $::env(DATABASE)]} {
  error "export_stage: no database $::env(DATABASE)"
}

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach lib [liberty_files slow] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_2048x39} {
  read_liberty [macro_liberty $macro]
}
if {[info exists ::env(VIEWS)]} {
  read_liberty $::env(VIEWS)/bin_slice_slow.lib
}
read_db $::env(DATABASE)

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

write_verilog $::env(NETLIST)

# Clock wires are estimated on M5, as in the flow's stages after the tree.
if {[info exists ::env(SPEF)]} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
