# ============================================================================
# place.tcl  Top placement, scan chains and repair
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/common/session.tcl
source $flow_dir/common/scan.tcl

open_stage 2_floorplan

set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ============================================================================
# Netlist preparation
# ============================================================================

remove_buffers
repair_tie_fanout [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
buffer_ports -buffer_cell $buffer_cell

# ============================================================================
# Global placement
# ============================================================================

global_placement -skip_io -density $placement_density
place_pins -hor_layers {M4 M6} -ver_layers M5
global_placement -timing_driven -density $placement_density

# ============================================================================
# Return banks
# ============================================================================

# The return pipe's registers stay between return_bank_span's bounds, where
# the register tree is dense. In run 025 the placer put 26 bits' registers
# at the east end of the north band, whose leaves the tree reached up to
# 93 ps after the mean of the port registers (the window is 47 ps), and 12
# at the west end (+40 ps). Registers beyond a bound move onto it; the
# legalization below spreads them.
set units [[$block getTech] getDbUnitsPerMicron]
lassign $return_bank_span span_west span_east
set moved 0
set banks 0
foreach inst [$block getInsts] {
  if {![string match {u_return_pipe.bank_*} [$inst getName]]} {
    continue
  }
  incr banks
  lassign [$inst getLocation] x y
  set west [expr {round($span_west * $units)}]
  set east [expr {round($span_east * $units) - [[$inst getMaster] getWidth]}]
  set clamped [expr {min(max($x, $west), $east)}]
  if {$clamped != $x} {
    $inst setLocation $clamped $y
    incr moved
  }
}
if {$banks != 3 * 288} {
  error "place: $banks return-bank registers found, 864 expected"
}
puts [format "place: %d of %d return-bank registers moved into x %.1f to %.1f um" \
  $moved $banks $span_west $span_east]

# ============================================================================
# Scan chains
# ============================================================================

# The pclk flops get chains of their own, at least one and in proportion to
# their share of the top's flops, on the highest-numbered top ports.
set clock_flops [dict create clk 0 pclk 0]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict incr clock_flops [clock_port $inst]
  }
}
set pclk_chains [expr {max(1, round($scan_chain_count * double([dict get $clock_flops pclk]) /
                                    ([dict get $clock_flops clk] + [dict get $clock_flops pclk])))}]
# The SDC times scan port 7 alone on pclk.
if {$pclk_chains != 1} {
  error "scan: the pclk registers would take $pclk_chains chains; the SDC times one (port 7) on pclk"
}
set clk_chains [expr {$scan_chain_count - $pclk_chains}]

set domains [dict create clk {{} {}} pclk {{} {}}]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set domain [expr {$i < $clk_chains ? "clk" : "pclk"}]
  lassign [dict get $domains $domain] ins outs
  dict set domains $domain [list [lappend ins "scan_in\[$i\]"] [lappend outs "scan_out\[$i\]"]]
}
stitch_scan_chains $domains $sync_pattern

# ============================================================================
# Repair at the slow corner
# ============================================================================

# Timing is repaired on legal places, and legalized again after: repair
# before legalizing met timing at the top and lost 7 ps in the move.
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Checks and database
# ============================================================================

global_connect
estimate_parasitics -placement
check_constraints 3_place
check_macros
check_supply_pins

save_stage 3_place
report_stage 3_place
