# ============================================================================
# synth.tcl  Yosys synthesis of one level
# ============================================================================

yosys -import

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
source $flow_dir/common/platform.tcl
source $flow_dir/$level/setup.tcl

file mkdir $out_dir

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------

set slow_libs [liberty_files slow]
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
# A blackboxed block's own macros are declared too, since its RTL is read.
foreach macro [concat $macros $block_macros] {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_liberty $macro]
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

set slang_args [list --top $design --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $parameter
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Kogge-Stone carry chains, and no kit adder map: FAx1 and HAxp5 are slow at SS.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $carry_map
chformal -remove
delete t:\$print

# Flops keep the name of the register they hold.
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty [flop_liberty slow] {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
if {[info exists ::env(ABC_TARGET_PS)]} {
  set abc_target_ps $::env(ABC_TARGET_PS)
}
abc -D $abc_target_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

set cell_count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set slvt_count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set flop_count [llength [tee -q -s result.string select -list t:DFF*]]
set handle [open $out_dir/synth_cells.txt w]
puts $handle "cells       $cell_count"
puts $handle "flops       $flop_count"
puts $handle "slvt_cells  $slvt_count"
close $handle

# OpenROAD's netlist reader takes no parameters on instances, and the top
# keeps each block's defaults.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  set names [dict create]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $dump] {
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    setparam -unset $name t:$module
  }
}

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
