# ============================================================================
# bumps.tcl  Supply feed points under the top's bumps
# ============================================================================

# Writes signoff/binner.power.toml from the top's floorplan: each supply
# bump stands on a 50 um array of its own rail, VSS offset by half the pitch
# in both directions, and feeds every M9 strap of its net under its 16 um
# pad along their whole overlap.
source [file dirname [file normalize [info script]]]/session.tcl

read_db $build_dir/2_floorplan.odb

set bump_pitch  50.0
set pad_size    16.0
set edge_margin 10.0

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# ============================================================================
# M9 straps
# ============================================================================

proc m9_straps {net_name} {
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                           [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {[llength $straps] == 0} {
    error "bumps: net $net_name has no M9 straps"
  }
  return $straps
}

# ============================================================================
# Feed points
# ============================================================================

set sources [dict create]
set bump_count [dict create VDD 0 VSS 0]
foreach net {VDD VSS} start [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set straps [m9_straps $net]
  set points {}
  for {set x $start} {$x <= $die_width - $edge_margin} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y <= $die_height - $edge_margin} {set y [expr {$y + $bump_pitch}]} {
      set x0 [expr {$x - $pad_size / 2}]
      set x1 [expr {$x + $pad_size / 2}]
      set y0 [expr {$y - $pad_size / 2}]
      set y1 [expr {$y + $pad_size / 2}]
      set fed 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
          continue
        }
        # The pad contacts the strap over their whole overlap: a vertical
        # strap is fed on its centre line at points one strap width apart
        # along the pad's height, a horizontal one along the pad's width.
        if {$sy1 - $sy0 > $sx1 - $sx0} {
          set step [expr {$sx1 - $sx0}]
          set centre [expr {($sx0 + $sx1) / 2}]
          for {set t [expr {$y0 + $step / 2}]} {$t < $y1} {set t [expr {$t + $step}]} {
            lappend points [list $centre $t]
          }
        } else {
          set step [expr {$sy1 - $sy0}]
          set centre [expr {($sy0 + $sy1) / 2}]
          for {set t [expr {$x0 + $step / 2}]} {$t < $x1} {set t [expr {$t + $step}]} {
            lappend points [list $t $centre]
          }
        }
        set fed 1
      }
      if {!$fed} {
        error [format "bumps: no %s strap under the bump at (%.1f, %.1f)" $net $x $y]
      }
      dict incr bump_count $net
    }
  }
  dict set sources $net $points
}

# ============================================================================
# Configuration
# ============================================================================

set handle [open $::env(OUTPUT) w]
puts $handle "# ============================================================================"
puts $handle "# binner.power.toml  Supply feed points of the top (generated)"
puts $handle "# ============================================================================"
puts $handle ""
puts $handle "# Written by flow/common/bumps.tcl (make bumps) from the top's floorplan:"
puts $handle [format "# %d VDD and %d VSS bumps, %.0f um apart on each rail, %.0f um pads, fed at" \
  [dict get $bump_count VDD] [dict get $bump_count VSS] $bump_pitch $pad_size]
puts $handle "# every M9 strap of the rail along its overlap with each pad. Do not edit by hand."
puts $handle ""
puts $handle "\[power\]"
dict for {net points} $sources {
  set entries {}
  foreach point $points {
    lassign $point x y
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  puts $handle "sources.$net = \["
  foreach entry $entries {
    puts $handle "  $entry,"
  }
  puts $handle "\]"
}
close $handle
puts "bumps: [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS bumps written to $::env(OUTPUT)"
