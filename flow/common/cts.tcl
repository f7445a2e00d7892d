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
# Hardened blocks against the level's own registers
# ============================================================================

# A block's clock pin is one sink of the tree, and the tree builder balances
# it by the model's clock tree paths, which are only the block's earliest and
# latest registers. Run 028's slices then clocked their registers 31 to 59 ps
# ahead of the top's at SS, measured flat. Here each block's pin gets a chain
# of buffers beside it: the first gives the pin a sharp edge, as the block's
# own views assume, and more follow while they bring the block's registers
# (the pin's arrival and the block's mean register arrival from its views)
# nearer the level's mean at the worse of the two corners. Buffers add about
# 1.6 times as much at SS as at FF, while the paths to the pins are mostly
# wire, so both corners can't be met exactly.
proc block_clock_mean {block corner clock} {
  set file [block_views $block]/${block}_${corner}_clock.txt
  if {![file exists $file]} {
    error "$file is missing: write the block's views again"
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp {^(\S+) (\S+)$} $line -> name value] && $name eq $clock} {
      return $value
    }
  }
  error "$file gives no arrival for $clock"
}

# Mid early and late arrival (ps) of a rising clock edge at a pin
proc clock_arrival_ps {pin clock corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    error "no arrival of $clock at $pin at $corner"
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc block_residuals {instances corners clock} {
  set residuals {}
  foreach corner $corners {
    set level_mean [mean_clock_arrival $clock $corner]
    foreach {name block} $instances {
      set block_mean [expr {[clock_arrival_ps $name/$::block_clock_pin $clock $corner] \
        + [block_clock_mean $block $corner $clock]}]
      dict set residuals $name $corner \
        [expr {$level_mean - $block_mean - [dict get $::block_balance_offset_ps $corner]}]
    }
  }
  return $residuals
}

proc worst_of {values} {
  set worst 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value))}]
  }
  return $worst
}

if {[llength $blocks] > 0} {
  set balance_corners {slow fast}
  set instances {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $blocks} {
      lappend instances [$inst getName] $master
    }
  }
  set chains {}
  proc add_block_buffer {name} {
    set count [expr {[dict exists $::chains $name] ? [llength [dict get $::chains $name]] + 1 : 1}]
    set iterm [[[ord::get_db_block] findInst $name] findITerm $::block_clock_pin]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer ${name}_clock_buffer$count
    insert_buffer -buffer_cell ${::block_clock_buffer}_ASAP7_75t_$::primary_tag \
      -load_pins [get_pins $name/$::block_clock_pin] -location [list $x $y] \
      -buffer_name $buffer -net_name ${name}_clock$count
    # insert_buffer appends a number to the name: the chain keeps the
    # instance that now drives the pin.
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    if {![string match ${buffer}* $driver]} {
      error "the buffer inserted at $name/$::block_clock_pin is not its driver ($driver)"
    }
    dict lappend ::chains $name $driver
  }
  foreach {name master} $instances {
    add_block_buffer $name
  }
  set clock_name $block_clock
  for {set round 1} {$round <= $block_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set residuals [block_residuals $instances $balance_corners $clock_name]
    set added 0
    foreach {name master} $instances {
      # One more buffer adds about what a buffer of the chain that drives
      # another adds: the last one drives the block's pin, a heavier load
      # (run 031's first try took 42 ps at SS for that one and gained 24 by
      # the next). A chain of one gives only the heavier figure.
      set chain [dict get $chains $name]
      if {[llength $chain] >= 2} {
        set from [lindex $chain end-1]/A
        set to   [lindex $chain end]/A
      } else {
        set from [lindex $chain end]/A
        set to   $name/$block_clock_pin
      }
      set now  {}
      set next {}
      foreach corner $balance_corners {
        set delay [expr {[clock_arrival_ps $to $clock_name $corner] \
          - [clock_arrival_ps $from $clock_name $corner]}]
        set residual [dict get $residuals $name $corner]
        lappend now $residual
        lappend next [expr {$residual - $delay}]
      }
      puts [format "cts: round %d %s %d buffers, residual %s ps, with one more %s ps" $round $name \
        [llength [dict get $chains $name]] [lmap v $now {format %.1f $v}] [lmap v $next {format %.1f $v}]]
      if {[worst_of $next] < [worst_of $now] - 1.0} {
        add_block_buffer $name
        incr added
      }
    }
    if {$added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set residuals [block_residuals $instances $balance_corners $clock_name]
  file mkdir $build_dir/reports
  set handle [open $build_dir/reports/4_cts_blocks.txt w]
  puts $handle "# Block register arrival against the level's mean (ps), placement estimate,"
  puts $handle "# less the offset of [dict get $block_balance_offset_ps slow] (slow) and [dict get $block_balance_offset_ps fast] (fast): positive is early"
  foreach {name master} $instances {
    set line [format "%-10s %2d buffers" $name [llength [dict get $chains $name]]]
    foreach corner $balance_corners {
      append line [format "  %s %6.1f" $corner [dict get $residuals $name $corner]]
    }
    puts $handle $line
    puts "cts: $line"
  }
  close $handle
}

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
