# ============================================================================
# swap.tcl  Threshold-voltage swaps on the routed and repaired database
# ============================================================================

# The repair on the routed database estimates the nets that it changes
# before they are routed, and its own extraction after the reroute can
# still read a few setup misses (run 031 at the top: -9.3 ps on ret_out,
# where the estimate had read +10.0 ps). This stage times the repaired
# layout from its own extraction and swaps cells on the failing paths to a
# faster threshold flavour of the same footprint, which leaves every wire
# as it is. A level without a setup miss passes through unchanged.
source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/common/built.tcl

set swap_margin_ps 10
if {[file exists $flow_dir/$level/eco.tcl]} {
  source $flow_dir/$level/eco.tcl
}
if {[file exists $flow_dir/$level/swap.tcl]} {
  source $flow_dir/$level/swap.tcl
}

open_built_stage 5_3_eco
set_dont_use $dont_use_cells
file mkdir $build_dir/reports

# Extraction rewrites the routed wires in the session that runs it, so it
# runs in one of its own, as in the repair stage.
exec openroad -threads [thread_count] -no_init -no_splash -exit << "
  read_db $build_dir/5_3_eco.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_4_swap_before.spef
" >@ stdout 2>@ stderr
read_spef $build_dir/5_4_swap_before.spef

set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]
puts "swap: before, setup [sta::format_time $setup_before 1], hold [sta::format_time $hold_before 1]"

# Mid early and late arrival (ps) of the rising clock at a pin, SS and FF
proc clock_pin_arrival {pin} {
  # Times the design again after the last change
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  set words {}
  dict for {clock corners} $arrivals {
    dict for {corner time} $corners {
      lappend words [format "%s %.1f" $corner [sta::time_sta_ui $time]]
    }
  }
  return [join $words ", "]
}

# Swaps are made on the database alone. The resizer's swaps went through
# the global router, which then stopped with a segmentation fault, or,
# with an incremental route started first, removed the detailed wires of
# every net that they touched (run 031's first swap stages left 25 nets
# open). A master swapped in the database keeps its wires, and the timer
# follows it.
proc swap_to_fast {inst} {
  set master [$inst getMaster]
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_$::fast_tag fast_name
  set fast [[ord::get_db] findMaster $fast_name]
  if {$fast eq "NULL"} {
    error "swap: no master $fast_name"
  }
  if {$fast eq $master} {
    return 0
  }
  $inst swapMaster $fast
  return 1
}
set fast_tag [vt_tag [lindex $vt_flavours end]]

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A level with hardened blocks balances each block's registers against its
# own on the routed layout: the mean register arrival of the level at each
# corner, against the block's clock pin plus the block's mean register
# arrival from its views (abstract.tcl) plus block_swap_offset_ps, by which
# flat timing puts the block's registers later than its views do. The
# buffers of the chain beside each clock pin (cts.tcl) take the fastest
# flavour one at a time, the one that brings the worse corner nearest first,
# while the worse corner comes nearer by more than half a picosecond. A
# flavour only makes a block earlier: a block that is early keeps its chain.
proc view_clock_mean {block corner clock} {
  set file [block_views $block]/${block}_${corner}_clock.txt
  if {![file exists $file]} {
    error "swap: $file is missing: write the block's views again"
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp {^(\S+) (\S+)$} $line -> name value] && $name eq $clock} {
      return $value
    }
  }
  error "swap: $file gives no arrival for $clock"
}

proc pin_arrival_ps {pin clock corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    error "swap: no arrival of $clock at $pin at $corner"
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# The chain's buffers from the pin outward
proc block_chain {name} {
  set chain {}
  set iterm [[[ord::get_db_block] findInst $name] findITerm $::block_clock_pin]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match ${name}_clock_buffer* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Residuals (ps, positive is early) of one block at each corner
proc block_residuals {name block} {
  set residuals {}
  foreach corner {slow fast} {
    set pin [pin_arrival_ps $name/$::block_clock_pin $::block_clock $corner]
    dict set residuals $corner [expr {[dict get $::level_means $corner] - $pin \
      - [view_clock_mean $block $corner $::block_clock] - [dict get $::block_swap_offset_ps $corner]}]
  }
  return $residuals
}

proc worst_residual {residuals} {
  set worst 0.0
  dict for {corner value} $residuals {
    set worst [expr {max($worst, abs($value))}]
  }
  return $worst
}

proc format_residuals {residuals} {
  set words {}
  dict for {corner value} $residuals {
    lappend words [format "%s %+.1f" $corner $value]
  }
  return [join $words ", "]
}

if {[llength $blocks] > 0} {
  if {![info exists block_swap_offset_ps]} {
    error "swap: the level has blocks and sets no block_swap_offset_ps"
  }
  sta::worst_slack_cmd max
  set level_means [dict create]
  foreach corner {slow fast} {
    dict set level_means $corner [mean_clock_arrival $block_clock $corner]
  }
  puts [format "swap: level mean register arrival of %s, slow %.1f, fast %.1f ps" $block_clock \
    [dict get $level_means slow] [dict get $level_means fast]]
  foreach inst [[ord::get_db_block] getInsts] {
    set block [[$inst getMaster] getName]
    if {$block ni $blocks} {
      continue
    }
    set name [$inst getName]
    set chain [block_chain $name]
    if {[llength $chain] == 0} {
      error "swap: $name has no buffer beside its clock pin"
    }
    set residuals [block_residuals $name $block]
    puts "swap: $name, [llength $chain] chain buffers, residual [format_residuals $residuals] ps"
    while {1} {
      set best ""
      set best_residuals $residuals
      foreach buffer $chain {
        set master [$buffer getMaster]
        if {![swap_to_fast $buffer]} {
          continue
        }
        set trial [block_residuals $name $block]
        $buffer swapMaster $master
        if {[worst_residual $trial] < [worst_residual $best_residuals] - 0.5} {
          set best $buffer
          set best_residuals $trial
        }
      }
      if {$best eq ""} {
        break
      }
      swap_to_fast $best
      set residuals [block_residuals $name $block]
      puts "swap: $name, [$best getName] to [[$best getMaster] getName], residual [format_residuals $residuals] ps"
    }
    puts [format "swap: %s clock pin at %s ps" $name [clock_pin_arrival $name/$block_clock_pin]]
  }
}

# Cells on each path below the margin at SS take the fastest flavour:
# combinational cells and buffers only, since the scan flops have one
# flavour in use and the clock tree stays as built.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [sta::is_clock $pin]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match *DF* $master] || [string match *DLL* $master] || [string match ICG* $master]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

set margin [expr {$swap_margin_ps * 1e-12}]
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 50 \
    -slack_max [sta::time_sta_ui $margin]]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach inst [path_cells $path] {
      incr count [swap_to_fast $inst]
    }
  }
  puts "swap: round $round, [llength $paths] paths under the margin, $count cells swapped, setup [sta::format_time [sta::worst_slack_cmd max] 1]"
  if {$count == 0} {
    break
  }
}

# Slew: a signal pin whose slew at SS comes within slew_swap_margin_ps of
# the cells' limit gets a driver of the fastest flavour (run 034's sign-off
# read 321.5 ps against 320 at one driver of a slice input, where the repair on the
# routed database had estimated the net under it). The clock tree's own
# cells and the flops keep their flavour; a pin that stays over the limit
# is listed.
if {[info exists slew_swap_limit_ps]} {
  set threshold [expr {$slew_swap_limit_ps - $slew_swap_margin_ps}]
  sta::worst_slack_cmd max
  set over {}
  # Every leaf pin of the level, the blocks' pins included: the level's SDC
  # gives them the cells' limit, since a block's views carry none.
  foreach pin [get_pins *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "swap: no slew at [get_full_name $pin] ($slew)"
    }
    if {$slew > $threshold} {
      lappend over $pin $slew
    }
  }
  set count 0
  foreach {pin slew} $over {
    if {[get_property $pin direction] eq "output"} {
      set drivers [list $pin]
    } else {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    set driver_name "a port"
    set inst "NULL"
    if {[llength $drivers] == 1} {
      set driver_name [get_full_name [lindex $drivers 0]]
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $drivers 0]]]]
    }
    set swapped 0
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![sta::is_clock [lindex $drivers 0]]} {
      set master [[$inst getMaster] getName]
      if {![string match *DF* $master] && ![string match *DLL* $master] && ![string match ICG* $master]} {
        set swapped [swap_to_fast $inst]
      }
    }
    incr count $swapped
    puts [format "swap: slew %.1f ps at %s, driven by %s%s" $slew [get_full_name $pin] $driver_name \
      [expr {$swapped ? ", driver to the fastest flavour" : ""}]]
  }
  sta::worst_slack_cmd max
  set left 0
  foreach {pin slew} $over {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_swap_limit_ps} {
      puts [format "swap: slew %.1f ps at %s is still over the limit of %.1f ps" $slew [get_full_name $pin] $slew_swap_limit_ps]
      incr left
    }
  }
  puts "swap: [expr {[llength $over] / 2}] pins over [format %.1f $threshold] ps at SS, $count drivers swapped, $left still over the limit"
}

# Every change must be a swap within one footprint: the routing stays.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "swap: $name was added; this stage only swaps flavours"
  }
  set before [dict get $masters $name]
  set after  [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  regsub {_ASAP7_75t_[A-Z]+$} $before {} before_cell
  regsub {_ASAP7_75t_[A-Z]+$} $after {} after_cell
  if {$before_cell ne $after_cell} {
    error "swap: $name changed from $before to $after, not a flavour swap"
  }
  puts "swap: $name $before -> $after"
  incr swapped
}

set setup_after [sta::worst_slack_cmd max]
set hold_after  [sta::worst_slack_cmd min]
puts "swap: $swapped cells swapped; after, setup [sta::format_time $setup_after 1], hold [sta::format_time $hold_after 1]"
if {$swapped > 0 && $hold_after < 0 && $hold_after < $hold_before} {
  error "swap: the swaps took hold below zero ([sta::format_time $hold_after 1] ps)"
}

# No signal net with two or more pins may be left without its wires.
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "swap: [llength $open_nets] nets have no wires: [lrange $open_nets 0 9]"
}

save_stage 5_4_swap
report_stage 5_4_swap
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/5_4_swap_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/5_4_swap_hold_$corner.txt
}
