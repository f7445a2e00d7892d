# ============================================================================
# geometry.tcl  Area, flavour and outline figures of a level
# ============================================================================

foreach name {TARGET_DATABASE TARGET_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "targets: ERROR $name is not set"
    exit 1
  }
}
if {![file isfile $::env(TARGET_DATABASE)]} {
  puts "targets: ERROR no database $::env(TARGET_DATABASE)"
  exit 1
}
read_db $::env(TARGET_DATABASE)

set block [ord::get_db_block]
set units [expr {double([[$block getTech] getDbUnitsPerMicron])}]
set handle [open $::env(TARGET_OUT) w]
proc figure {name value} {
  puts $::handle [format "%-24s %s" $name $value]
}

# ============================================================================
# Cells and utilization
# ============================================================================

# Fill and decap (CORE_SPACER) fill whatever is left, so they count neither
# towards utilization nor towards the flavour share.
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type ne "CORE_SPACER" && [string match CORE* $type]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {$cells == 0} {
  puts "targets: ERROR no standard cells in $::env(TARGET_DATABASE)"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]

figure cells $cells
figure slvt_cells $slvt
figure slvt_share [format %.2f [expr {100.0 * $slvt / $cells}]]
figure cell_area [format %.1f $cell_area]
figure tap_area [format %.1f $tap_area]
figure macro_area [format %.1f $macro_area]
figure core_area [format %.1f $core_area]
figure utilization [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ============================================================================
# Outline and slice row
# ============================================================================

set die [$block getDieArea]
figure die_width [format %.3f [expr {[$die dx] / $units}]]
figure die_height [format %.3f [expr {[$die dy] / $units}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bin_slice"} {
    set box [$inst getBBox]
    figure box_[$inst getName] [format "%.3f %.3f %.3f %.3f" \
      [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
}

close $handle
exit 0
