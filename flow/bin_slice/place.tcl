# ============================================================================
# place.tcl  Slice placement, scan chains, spares and repair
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

# ABC's buffers are sized blind; the resizer rebuilds them after placement.
remove_buffers
repair_tie_fanout [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
buffer_ports -buffer_cell $buffer_cell

# ============================================================================
# Global placement
# ============================================================================

# The pins are fixed in the floorplan.
global_placement -skip_io -density $placement_density
global_placement -timing_driven -density $placement_density

# ============================================================================
# Scan chains
# ============================================================================

set scan_ins {}
set scan_outs {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  lappend scan_ins "scan_in\[$i\]"
  lappend scan_outs "scan_out\[$i\]"
}
stitch_scan_chains [dict create clk [list $scan_ins $scan_outs]] $sync_pattern

# ============================================================================
# Spares
# ============================================================================

# Spares spread over the box of the tile test's cells. Gates and the flop's
# data pins take a tie of the group's own; the flop stays on clk, since a
# dont_touch flop stops the tree builder.
set test_box {}
foreach inst [$block getInsts] {
  if {[string match u_tile_test.* [$inst getName]]} {
    lassign [center $inst] x y
    if {$test_box eq ""} {
      set test_box [list $x $y $x $y]
    }
    lassign $test_box x0 y0 x1 y1
    set test_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
                       [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
}
lassign $test_box x0 y0 x1 y1

set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    incr cell_count
  }
}
set group_size [expr {[llength $spare_gates] + 2}]
set group_count [expr {int(ceil($spare_fraction * $cell_count / $group_size))}]
set columns [expr {int(ceil(sqrt($group_count * ($x1 - $x0) / max($y1 - $y0, 1))))}]
set rows [expr {int(ceil(double($group_count) / $columns))}]

set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set tie_master [$db findMaster [lindex $tie_low 0]]
set spares {}
for {set group 0} {$group < $group_count} {incr group} {
  set column [expr {$group % $columns}]
  set row [expr {$group / $columns}]
  set x [expr {int($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
  set y [expr {int($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]

  set tie [odb::dbInst_create $block $tie_master spare_$group.tie]
  set tie_net [odb::dbNet_create $block spare_$group.low]
  [$tie findITerm [lindex $tie_low 1]] connect $tie_net
  set cells [list $tie]
  set index 0
  foreach gate [concat $spare_gates $spare_flop] {
    set master [$db findMaster ${gate}_ASAP7_75t_$primary_tag]
    set inst [odb::dbInst_create $block $master spare_$group.cell$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$gate eq $spare_flop} {
      [$inst findITerm CLK] connect $clock_net
    }
    lappend cells $inst
    incr index
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend spares {*}$cells
}
global_connect
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "spares: %d groups of %d cells over (%.1f %.1f) to (%.1f %.1f) um" \
  $group_count $group_size [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]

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
