# ============================================================================
# check_floorplan.tcl  Placed level against floorplan and scan targets
# ============================================================================

source [file dirname [file normalize [info script]]]/common/session.tcl
source $flow_dir/common/scan.tcl

set database $build_dir/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc microns {value} {
  return [expr {double($value) / $::units}]
}

# ============================================================================
# Targets
# ============================================================================

set targets [dict create \
  bin_slice [dict create \
    height       165 \
    utilization  53 \
    keep_out     2.0 \
    routing      M6 \
    chains       8 \
    sides        {south {clk rst_n bcast_* cfg_* scan_*} north {drain_*}} \
    orientations {fakeram_256x64 {west MY east R0}}] \
  binner [dict create \
    height       221 \
    utilization  {} \
    keep_out     2.0 \
    routing      M7 \
    chains       8 \
    sides        {south {clk pclk rst_n presetn scan_*} south-centre {geom_* apb_*}
                  north-centre {axi_*} west-band {ret_in*} east-band {ret_out*}} \
    orientations {fakeram7_2048x39 {any MY} fakeram7_64x256 {any R0} bin_slice {any R0}}]]
set target [dict get $targets $level]

# ============================================================================
# Outline and utilization
# ============================================================================

# The slice's width follows its cell area; the heights are fixed by the top's
# bands and the slices' row.
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set height [dict get $target height]
if {abs($die_height - $height) > 0.02 * $height} {
  fail [format "die is %.1f um high, the plan has about %s" $die_height $height]
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set planned [dict get $target utilization]
# The target holds for the routed layout. The clock tree, hold buffers and
# repair after placement add about three points (50.7% placed, 53.5% routed
# in run 014), so a placed design may sit up to four points below it.
if {$planned ne "" && ($utilization < $planned - 4.0 || $utilization > $planned + 2.0)} {
  fail [format "utilization is %.1f%%, the target is %s%% routed, from four points below to two above at placement" \
    $utilization $planned]
}
if {$planned ne "" && abs(100 * $target_utilization - $planned) > 0.5} {
  fail "the flow sizes the outline for [expr {100 * $target_utilization}]%, the target is $planned%"
}
puts [format "outline: die %.2f x %.2f um, utilization %.1f%%" $die_width $die_height $utilization]

# ============================================================================
# Macros
# ============================================================================

set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set keep_out [expr {round([dict get $target keep_out] * $units)}]
set orientations [dict get $target orientations]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle ? "west" : "east"}]
  set expected ""
  if {[dict exists $orientations $master]} {
    set rule [dict get $orientations $master]
    if {[dict exists $rule any]} {
      set expected [dict get $rule any]
    } else {
      set expected [dict get $rule $side]
    }
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro [$inst getName] ($master) is $orient; only R0 and MY are legal for its M4 pins"
  } elseif {$expected ne "" && $orient ne $expected} {
    fail "macro [$inst getName] ($master) on the $side side is $orient, the plan has $expected"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is not inside the core"
  }
}

# No cell but a tap within the keep-out of a macro.
set intruders [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if {[$box xMax] > [$zone xMin] - $keep_out && [$box xMin] < [$zone xMax] + $keep_out &&
        [$box yMax] > [$zone yMin] - $keep_out && [$box yMin] < [$zone yMax] + $keep_out} {
      dict lappend intruders [$macro getName] [$inst getName]
    }
  }
}
dict for {macro cells} $intruders {
  fail "[llength $cells] cells lie within the keep-out of macro $macro, [lindex $cells 0] first"
}

# Slices in a row west to east with plain channels between 0 and 1 and
# between 2 and 3, and the centre column between 1 and 2.
if {$level eq "binner"} {
  set row {}
  foreach i {0 1 2 3} {
    lappend row [[$block findInst u_slice$i] getBBox]
  }
  foreach left [lrange $row 0 2] right [lrange $row 1 3] planned {12 110 12} {
    set gap [microns [expr {[$right xMin] - [$left xMax]}]]
    if {abs($gap - $planned) > 0.1 * $planned + 1 || [$right yMin] != [$left yMin]} {
      fail [format "slices stand %.1f um apart where the plan has %s um, or out of row" $gap $planned]
    }
  }
  set column_left [[lindex $row 1] xMax]
  set column_right [[lindex $row 2] xMin]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ni {fakeram7_2048x39 fakeram7_64x256}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $column_left || [$box xMax] > $column_right} {
      fail "table [$inst getName] is not inside the centre column"
    }
  }
}

# ============================================================================
# Pins and layers
# ============================================================================

set routing [dict get $target routing]
set top_layer [[$block getTech] findLayer $routing]
if {[$block getMaxRoutingLayer] != [$top_layer getRoutingLevel]} {
  fail "the top routing layer is level [$block getMaxRoutingLayer], the plan has $routing"
}
if {$max_routing_layer ne $routing} {
  fail "the flow's top routing layer is $max_routing_layer, the plan has $routing"
}

proc edge_of {box} {
  set die $::die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Centre pins lie within 60 um of the middle of their edge, band pins in the
# north band above the slices.
set centre_reach [expr {60 * $units}]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bin_slice"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}

dict for {side patterns} [dict get $target sides] {
  lassign [split $side -] edge_name place
  foreach pattern $patterns {
    set found 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
        continue
      }
      incr found
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set edge [edge_of $box]
          if {$edge ne $edge_name} {
            fail "pin [$bterm getName] is on the $edge edge, the plan has $edge_name"
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$place eq "centre" && abs($x - $die_middle) > $centre_reach} {
            fail [format "pin %s is %.1f um from the middle of the %s edge" \
              [$bterm getName] [microns [expr {abs($x - $die_middle)}]] $edge_name]
          }
          if {$place eq "band" && [$box yMin] < $band_bottom} {
            fail "pin [$bterm getName] is below the north band"
          }
          if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
            fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $routing"
          }
        }
      }
    }
    if {$found == 0} {
      fail "no port matches $pattern"
    }
  }
}

if {$level eq "bin_slice"} {
  set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  if {abs($clock_x - $die_middle) > 2 * $units} {
    fail [format "clk is %.1f um from the middle of the south edge" [microns [expr {abs($clock_x - $die_middle)}]]]
  }
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            fail "supply pin $net has a shape on [[$box getTechLayer] getName], the plan has M6 only"
          }
        }
      }
    }
  }
}

# ============================================================================
# Scan
# ============================================================================

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
  if {[string match SDF* $master] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

if {$scan_chain_count != [dict get $target chains]} {
  fail "the flow stitches $scan_chain_count chains, the plan has [dict get $target chains]"
}

for {set i 0} {$i < [dict get $target chains]} {incr i} {
  set net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      set start [[lindex [$net getBTerms] 0] getName]
      if {$start ne "scan_in\[$i\]"} {
        fail "chain $i starts at $start"
      }
      break
    }
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "QN" ||
        ![dict exists $scan_flops [[$driver getInst] getName]]} {
      fail "chain $i is broken at net [$net getName]"
      break
    }
    set flop [$driver getInst]
    if {$last eq ""} {
      set last [$flop getName]
    }
    dict incr scan_flops [$flop getName]
    dict set domains [clock_port $flop] 1
    incr length
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
      fail "chain $i: [$flop getName] has no scan input"
      break
    }
  }
  if {[dict size $domains] > 1} {
    fail "chain $i mixes the clocks [dict keys $domains]"
  }
  if {[regexp {\.stage1\$} $last]} {
    fail "chain $i ends on the synchronizer stage $last"
  }
  puts "scan: chain $i, $length flops"
}

set off 0
dict for {name count} $scan_flops {
  if {$count != 1} {
    incr off
    if {$off <= 10} {
      fail "scan flop $name is on $count chains"
    }
  }
}
puts "scan: [dict size $scan_flops] scan flops, $off not on exactly one chain"

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures] > 0} {
  foreach message $failures {
    puts "FAIL $message"
  }
  error "check_floorplan: [llength $failures] targets missed on $database"
}
puts "check_floorplan: $level meets its floorplan and scan targets"
