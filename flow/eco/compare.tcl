# ============================================================================
# compare.tcl  Outline, pins and frozen cells of a layout ECO against its start
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/common/session.tcl

set start_path [file normalize $::env(START_DIR)]/final.odb
set eco_path   $build_dir/final.odb

read_db $eco_path
set eco [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
set start [[$start_db getChip] getBlock]

set failures {}
proc fail {line} {
  lappend ::failures $line
  if {[llength $::failures] <= 20} {
    puts "compare: $line"
  }
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ============================================================================
# Outline and rows
# ============================================================================

foreach kind {getDieArea getCoreArea} {
  if {[rect [$start $kind]] ne [rect [$eco $kind]]} {
    fail "[string range $kind 3 end] [rect [$start $kind]] is now [rect [$eco $kind]]"
  }
}
set start_rows [lmap row [$start getRows] {list [$row getName] [$row getOrigin] [$row getSiteCount]}]
set eco_rows   [lmap row [$eco getRows] {list [$row getName] [$row getOrigin] [$row getSiteCount]}]
if {[lsort $start_rows] ne [lsort $eco_rows]} {
  fail "rows differ"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_shapes {block} {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[rect $box] [$bpin getPlacementStatus]]
      }
    }
    dict set pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }
  return $pins
}

set start_pins [pin_shapes $start]
set eco_pins   [pin_shapes $eco]
dict for {name shape} $start_pins {
  if {![dict exists $eco_pins $name]} {
    fail "pin $name is gone"
  } elseif {[dict get $eco_pins $name] ne $shape} {
    fail "pin $name was $shape, is [dict get $eco_pins $name]"
  }
}
foreach name [dict keys $eco_pins] {
  if {![dict exists $start_pins $name]} {
    fail "pin $name is new"
  }
}

# ============================================================================
# Cells
# ============================================================================

# Fill may give way to new cells; every other start cell keeps its place,
# orientation and status, unless the change list removed it, and its master
# but for a flavour of the same footprint.
set handle [open $build_dir/eco_removed.txt]
set removed_by_list [split [string trim [read $handle]] "\n"]
close $handle

set kept 0
set swapped {}
set fill_kept 0
set fill_start 0
set removed {}
foreach inst [$start getInsts] {
  set name [$inst getName]
  set fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  set other [$eco findInst $name]
  if {$fill} {
    incr fill_start
  }
  if {$other eq "NULL"} {
    if {!$fill} {
      lappend removed $name
      if {$name ni $removed_by_list} {
        fail "cell $name is gone"
      }
    }
    continue
  }
  if {$fill} {
    if {[[$inst getMaster] getName] eq [[$other getMaster] getName] &&
        [$inst getLocation] eq [$other getLocation] && [$inst getOrient] eq [$other getOrient]} {
      incr fill_kept
    }
    continue
  }
  set before [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  set after  [list {*}[$other getLocation] [$other getOrient] [$other getPlacementStatus]]
  set master_before [[$inst getMaster] getName]
  set master_after  [[$other getMaster] getName]
  if {$before ne $after} {
    fail "cell $name was at $before, is at $after"
  } elseif {$master_before ne $master_after} {
    regsub {_ASAP7_75t_\w+$} $master_before {} kind_before
    regsub {_ASAP7_75t_\w+$} $master_after {} kind_after
    if {$kind_before ne $kind_after || [[$inst getMaster] getWidth] != [[$other getMaster] getWidth]} {
      fail "cell $name was $master_before, is $master_after"
    } else {
      lappend swapped "$name $master_before -> $master_after"
    }
  } else {
    incr kept
  }
}

set added 0
foreach inst [$eco getInsts] {
  if {[$start findInst [$inst getName]] eq "NULL" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}

# ============================================================================
# Power grid
# ============================================================================

proc special_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set count 0
    foreach swire [$net getSWires] {
      incr count [llength [$swire getWires]]
    }
    dict set shapes [$net getName] $count
  }
  return $shapes
}
if {[special_shapes $start] ne [special_shapes $eco]} {
  fail "power grid shapes differ: [special_shapes $start] against [special_shapes $eco]"
}

# ============================================================================
# Verdict
# ============================================================================

file mkdir $build_dir/reports
set handle [open $build_dir/reports/eco_compare.txt w]
puts $handle "start            $start_path"
puts $handle "eco              $eco_path"
puts $handle "die              [rect [$eco getDieArea]]"
puts $handle "core             [rect [$eco getCoreArea]]"
puts $handle "pins_compared    [dict size $start_pins]"
puts $handle "cells_kept       $kept"
puts $handle "cells_removed    [llength $removed] $removed"
puts $handle "cells_added      $added"
puts $handle "cells_swapped    [llength $swapped] (flavour, same footprint)"
foreach line $swapped {
  puts $handle "  $line"
}
puts $handle "fill_kept        $fill_kept of $fill_start"
puts $handle "failures         [llength $failures]"
foreach line $failures {
  puts $handle "  $line"
}
close $handle

set handle [open $build_dir/reports/eco_compare.txt]
puts [read $handle]
close $handle
if {[llength $failures] > 0} {
  file rename -force $build_dir/reports/eco_compare.txt $build_dir/reports/eco_compare_failed.txt
  error "compare: [llength $failures] differences from the start"
}
