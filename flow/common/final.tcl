# ============================================================================
# final.tcl  Final database, netlist and parasitics
# ============================================================================

source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/common/built.tcl

open_built_stage 5_4_swap

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# Both are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ============================================================================
# Parasitics
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# ============================================================================
# Reports
# ============================================================================

read_spef $build_dir/final.spef
check_constraints final
report_stage final
report_clock_skew -digits 1 > $build_dir/reports/final_skew.txt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/final_hold_$corner.txt
}
