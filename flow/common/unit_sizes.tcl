# ============================================================================
# unit_sizes.tcl  Cell counts of each unit, from hierarchical synthesis
# ============================================================================

# The level's own synthesis flattens, so its cells carry no unit. This run
# maps each module on its own with the same cells, carry chains and ABC
# target, and prints each module's count. Counts differ a little from the
# flat netlist's, where logic is shared across module edges.

yosys -import

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
source $flow_dir/common/platform.tcl
source $flow_dir/$level/setup.tcl

file mkdir $out_dir

# Cells and macros
set slow_libs [liberty_files slow]
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro [concat $macros $block_macros] {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_liberty $macro]
}

# Read and elaborate
set slang_args [list --top $design --ignore-assertions --keep-hierarchy]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Synthesis by module
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -noabc -extra-map $carry_map
chformal -remove
delete t:\$print

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [flop_liberty slow] {*}$dont_use_args
opt
setundef -zero

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_target_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Counts
tee -o $out_dir/unit_stat.txt stat {*}$liberty_args
set handle [open $out_dir/unit_cells.txt w]
foreach module [lsort [tee -q -s result.string select -list-mod *]] {
  set cells [llength [tee -q -s result.string select -list $module/t:*_ASAP7_75t_*]]
  set flops [llength [tee -q -s result.string select -list $module/t:DFF*]]
  puts $handle [format "%-48s %7d cells %6d flops" $module $cells $flops]
}
close $handle
