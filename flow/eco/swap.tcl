# ============================================================================
# swap.tcl  Flavour swaps on the routed ECO, timed from its own extraction
# ============================================================================

# The placement stage repairs on estimates of the changed nets, and the
# routed wires can read slower (run 044: +25.4 ps estimated, -103.4 ps
# extracted). This stage extracts the routed ECO, and cells on the paths
# under the margin at SS take the fastest flavour of their footprint, which
# keeps every wire and every place as routed. The scan flops, latches and
# clock gates keep their flavour, and so does the clock tree. A layout
# without a setup miss passes through unchanged. A miss that no swap mends
# is left for the final stage, which fails on it.
source [file dirname [file dirname [file normalize [info script]]]]/common/session.tcl
source $flow_dir/common/built.tcl

# As in the frozen levels' swap stage
set eco_swap_margin_ps 10
source $flow_dir/eco/$level.tcl

open_built_stage eco_route
set_dont_use $dont_use_cells
file mkdir $build_dir/reports

# Extraction rewrites the routed wires in the session that runs it, so it
# runs in one of its own.
exec openroad -threads [thread_count] -no_init -no_splash -exit << "
  read_db $build_dir/eco_route.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_swap_before.spef
" >@ stdout 2>@ stderr
read_spef $build_dir/eco_swap_before.spef

set summary [open $build_dir/reports/eco_swap.txt w]
proc note {line} {
  puts "eco: $line"
  puts $::summary $line
}

proc worst {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay]
  if {[llength $paths] == 0} {
    error "eco: no $delay path at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

set setup_before [worst slow max]
set hold_before  [worst fast min]
note [format "before: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $build_dir/reports/eco_swap_before_setup_$corner.txt
}

set fast_tag [vt_tag [lindex $vt_flavours end]]
proc swap_to_fast {inst} {
  set master [$inst getMaster]
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_$::fast_tag fast_name
  set fast [[ord::get_db] findMaster $fast_name]
  if {$fast eq "NULL"} {
    error "eco: no master $fast_name"
  }
  if {$fast eq $master} {
    return 0
  }
  $inst swapMaster $fast
  return 1
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [sta::is_clock $pin]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *DF* $master] || [string match *DLL* $master] || [string match ICG* $master]} {
      continue
    }
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 50 \
    -slack_max $eco_swap_margin_ps]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach inst [path_cells $path] {
      incr count [swap_to_fast $inst]
    }
  }
  note [format "round %d: %d paths under %.1f ps, %d cells swapped, setup %.1f ps" $round \
    [llength $paths] $eco_swap_margin_ps $count [worst slow max]]
  if {$count == 0} {
    break
  }
}

# Every change is a swap within one footprint: the routing stays.
set swapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added; this stage only swaps flavours"
  }
  set before [dict get $masters $name]
  set after  [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  regsub {_ASAP7_75t_[A-Z]+$} $before {} before_cell
  regsub {_ASAP7_75t_[A-Z]+$} $after {} after_cell
  if {$before_cell ne $after_cell} {
    error "eco: $name changed from $before to $after, not a flavour swap"
  }
  lappend swapped "$name $before -> $after"
}

set setup_after [worst slow max]
set hold_after  [worst fast min]
note [format "after: %d cells swapped, setup %.1f ps at SS, hold %.1f ps at FF" [llength $swapped] \
  $setup_after $hold_after]
foreach line $swapped {
  note "swapped $line"
}
if {[llength $swapped] > 0 && $hold_after < 0 && $hold_after < $hold_before} {
  error [format "eco: the swaps took hold below zero (%.1f ps)" $hold_after]
}
close $summary

save_stage eco_swap
