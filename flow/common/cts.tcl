# ============================================================================
# cts.tcl  Clock tree, port budgets after it, and repair at both corners
# ============================================================================

# The same stage serves both levels; clock.tcl gives each its buffers and
# margins. A slice's clock pin is a sink whose Liberty carries the slice's
# own insertion delay, so the top's tree arrives there that much earlier
# than at its own registers.
source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/common/built.tcl

read_corner_views {slow fast}
read_db $build_dir/3_place.odb
read_constraints
set_clock_wire_rc

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder puts SRAMs on a macro tree of their own, whose arrival
# differs from the registers' by the tree's depth. Their clock pins leave the
# tree while it is built and join its nearest register leaf after.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $macros} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# ============================================================================
# Scan enable
# ============================================================================

# Both modes hold scan_en constant, so repair leaves its net alone; it still
# switches at the tester's rate and needs a buffer tree for its thousands of
# loads. The case is set again when the SDC is read after the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# ============================================================================
# Tree
# ============================================================================

set buffers {}
foreach size $clock_buffer_sizes {
  lappend buffers ${size}_ASAP7_75t_$primary_tag
}
clock_tree_synthesis -root_buf ${clock_root_buffer}_ASAP7_75t_$primary_tag \
  -buf_list $buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# Each SRAM joins the leaf net whose driver stands nearest its clock pin,
# among the nets that drive registers of its own clock.
proc leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[string match *DF* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

foreach entry $sram_clocks {
  lassign $entry iterm root_net
  lassign [[$iterm getInst] getLocation] sram_x sram_y
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root_net] {
    set location [driver_location $net]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$root_net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    $sram_clock_pin [$best getName] [ord::dbu_to_microns $best_distance]]

  # An SRAM's clock pin (25 fF at the top) loads its leaf as much as twenty
  # registers, which slowed the leaf's edge past the clock-pin slew limit
  # (71 ps at TT in run 017). Where the level names a buffer, the pin gets one.
  if {$sram_clock_buffer ne ""} {
    set name [[$iterm getInst] getName]
    insert_buffer -buffer_cell ${sram_clock_buffer}_ASAP7_75t_$primary_tag \
      -load_pins [get_pins $name/$sram_clock_pin] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  }
}

# ============================================================================
# Port budgets after the tree
# ============================================================================

# The SDC is read again with the tree built, so that every port budget
# counts from the mean arrival at the registers, at each corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_clock_wire_rc

# ============================================================================
# Repair: slow corner for setup, fast for hold
# ============================================================================

estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Checks and database
# ============================================================================

global_connect
estimate_parasitics -placement
check_constraints 4_cts
check_macros
check_supply_pins

file mkdir $build_dir/reports
report_clock_skew -digits 1 > $build_dir/reports/4_cts_skew.txt
report_clock_latency -digits 1 > $build_dir/reports/4_cts_latency.txt

save_stage 4_cts
report_stage 4_cts
