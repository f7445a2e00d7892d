# ============================================================================
# route.tcl  Detailed route of the changed nets after a layout ECO
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/common/session.tcl
source $flow_dir/common/built.tcl

read_db $build_dir/eco_place.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
file mkdir $build_dir/reports

# The router's threads are pinned, whatever the session was started with.
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set words {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

set wires_before [dict create]
set open_before 0
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_signature $net]
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr open_before
  }
}
puts "eco: $open_before nets to route"

# ============================================================================
# Detailed route
# ============================================================================

# The router keeps the existing wires, but its first passes still visit the
# whole block. Its third pass can stop on a pin without an access point
# (DRT-1231) on a net that the ECO did not touch, but that it had ripped up
# near new wires. Such a cell is added to eco_access.txt and the stage
# stops; make starts it again from the placed database, and the wires of
# every listed cell's nets and of its neighbours' within access_halo_um are
# removed first (clock nets only at the cell itself).
set access_file $build_dir/eco_access.txt
set access_halo_um 2.0
set halo [expr {round($access_halo_um * [$block getDbUnitsPerMicron])}]
set stops {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  set stops [split [string trim [read $handle]] "\n"]
  close $handle
}
foreach name $stops {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set cleared 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" &&
          ([$net getSigType] ne "CLOCK" || $other eq $inst)} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco: wires of $cleared nets around $name removed, where an earlier attempt found a pin without access"
}

set failed [catch {
  tee -variable route_log [list detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1]
} message]
if {$failed} {
  if {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> name pin]} {
    set handle [open $access_file a]
    puts $handle $name
    close $handle
    error "eco: no access point at $name/$pin; the next attempt clears the wires around it"
  }
  error "eco: detailed routing stopped: $message"
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || ![design_is_routed]} {
  error "eco: detailed routing left $violations violations or open nets"
}

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
puts "eco: [llength $rerouted] nets rerouted, $violations routing violations"

# ============================================================================
# Antennas
# ============================================================================

set antennas [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
puts "eco: $antennas nets over the antenna ratio"
if {$antennas > 0} {
  error "eco: $antennas nets break the antenna rule, see $build_dir/reports/eco_antennas.rpt"
}

set handle [open $build_dir/reports/eco_route.txt w]
puts $handle "nets_routed      $open_before"
puts $handle "nets_rerouted    [llength $rerouted]"
puts $handle "drc_violations   $violations"
puts $handle "access_stops     [llength $stops] $stops"
puts $handle "antenna_nets     $antennas"
puts $handle ""
puts $handle [join [lsort $rerouted] "\n"]
close $handle

global_connect
save_stage eco_route
