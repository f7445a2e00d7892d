# ============================================================================
# session.tcl  Views, constraints and stage databases of a level
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set level     $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/common/platform.tcl
source $flow_dir/$level/setup.tcl

# A trial SDC may stand in for the level's own (BIN_SLICE_SDC, BINNER_SDC).
set sdc_variable [string toupper $level]_SDC
if {[info exists ::env($sdc_variable)]} {
  set sdc_file [file normalize $::env($sdc_variable)]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# A hardened block's abstract and timing views lie in its own build folder,
# or in BLOCK_VIEWS while the top is built ahead of the block's last run.
proc block_views {block} {
  if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
    return $::env(BLOCK_VIEWS)
  }
  return [file dirname $::build_dir]/$block
}

proc block_lef {block} {
  return [block_views $block]/$block.lef
}

proc block_liberty {block corner} {
  return [block_views $block]/${block}_$corner.lib
}

proc read_layouts {} {
  read_lef $::tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach macro $::macros {
    read_lef [macro_lef $macro]
  }
  foreach block $::blocks {
    read_lef [block_lef $block]
  }
}

proc read_timing_views {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  foreach macro $::macros {
    read_liberty [macro_liberty $macro]
  }
  foreach block $::blocks {
    read_liberty [block_liberty $block $corner]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when a name in the SDC matches nothing. These are the
# warnings of get_* and of empty -from, -through and -to lists.
set unmatched_warnings {101 143 349 351 353 354 355 356 357 359 361 363 366 471 472 473}

proc read_constraints {} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {$id in $::unmatched_warnings} {
      error "STA-$id $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $::sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$::sdc_file: $message"
  }

  source $::platform_dir/setRC.tcl

  # The flow's own fanout limit, where the level sets one: neither Liberty
  # nor the SDC limits fanout, and extraction read the far loads of the
  # slice's 100-load enable nets over the slew limit (run 019).
  if {[info exists ::max_fanout]} {
    set_max_fanout $::max_fanout [current_design]
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc open_stage {stage} {
  read_timing_views slow
  read_db $::build_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && ![$master isPad] && ![$master isCover]}]
}

proc report_stage {stage} {
  set report_dir $::build_dir/reports
  file mkdir $report_dir
  set block [ord::get_db_block]

  # Timing
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    > $report_dir/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/${stage}_limits.txt

  # Cells by kind and flavour
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] ||
        [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match DFF* $name]} {
      incr flops
    }
    if {[string match SDF* $name]} {
      incr flops
      incr scan_flops
    }
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> tag]} {
      dict incr flavours $tag
    }
  }
  set units [[$block getTech] getDbUnitsPerMicron]
  set cell_area [expr {$cell_area / $units / $units}]
  set tap_area [expr {$tap_area / $units / $units}]
  set macro_area [expr {$macro_area / $units / $units}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  set metrics [dict create \
    stage          $stage \
    setup_wns_ps   [picoseconds [sta::worst_slack_cmd max]] \
    setup_tns_ps   [picoseconds [sta::total_negative_slack_cmd max]] \
    hold_wns_ps    [picoseconds [sta::worst_slack_cmd min]] \
    cells          $cells \
    flops          $flops \
    scan_flops     $scan_flops \
    cell_area_um2  [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2  [format %.1f $core_area] \
    utilization    [format %.1f $utilization] \
    lvt_cells      [dict get $flavours L] \
    rvt_cells      [dict get $flavours R] \
    slvt_cells     [dict get $flavours SL] \
    slvt_percent   [format %.1f [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]]

  set handle [open $report_dir/$stage.metrics w]
  dict for {key value} $metrics {
    puts $handle [format "%-16s %s" $key $value]
  }
  close $handle
  puts "---- $stage ----"
  dict for {key value} $metrics {
    puts [format "  %-16s %s" $key $value]
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# check_setup passes an output port without a delay, so unconstrained
# endpoints are also taken from the timer's unconstrained group. Register
# clock pins (reached as data through the clock gates) and unloaded spare
# outputs are no endpoints of the design's paths.
proc check_constraints {stage} {
  set report $::build_dir/reports/${stage}_check_setup.txt
  file mkdir [file dirname $report]
  check_setup -verbose > $report

  set block [ord::get_db_block]
  set unconstrained {}
  set unread {}
  foreach path_end [find_timing_paths -unconstrained -path_group unconstrained \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
      lappend unconstrained $name
      continue
    }
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend unread $name
    } else {
      lappend unconstrained $name
    }
  }

  set handle [open $report a]
  foreach name $unconstrained {
    puts $handle "unconstrained endpoint $name"
  }
  close $handle

  # A macro's input with no check in its timing model is one that the macro
  # does not read; it is listed, not failed.
  set handle [open $::build_dir/reports/${stage}_unread_macro_inputs.txt w]
  foreach name $unread {
    puts $handle $name
  }
  close $handle

  if {[file size $report] > 0} {
    error "constraints are not clean ([llength $unconstrained] unconstrained endpoints), see $report"
  }
}

# Placed, inside the core, upright or mirrored, and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is [$inst getOrient], only R0 and MY are legal"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name is not inside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin of every instance on a supply net of its own kind.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not on a supply net"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
