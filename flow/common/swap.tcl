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

# A level may give the buffers beside its blocks' clock pins (cts.tcl) the
# fastest flavour, the ones nearest each pin first: block_clock_swaps of
# them in each chain.
if {[info exists block_clock_swaps] && $block_clock_swaps > 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    set name [$inst getName]
    set before [clock_pin_arrival $name/$block_clock_pin]
    set pin [$inst findITerm $block_clock_pin]
    for {set count 0} {$count < $block_clock_swaps} {incr count} {
      set driver ""
      foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match ${name}_clock_buffer* [$driver getName]]} {
        error "swap: $name has fewer than $block_clock_swaps buffers beside its clock pin"
      }
      swap_to_fast $driver
      set pin [$driver findITerm A]
    }
    puts [format "swap: %s clock pin at %s ps, before %s ps" $name \
      [clock_pin_arrival $name/$block_clock_pin] $before]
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
