# ============================================================================
# eco.tcl  Timing repair and reroute on the routed database
# ============================================================================

source [file dirname [file normalize [info script]]]/session.tcl
source $flow_dir/common/built.tcl

# The level's ECO settings (eco.tcl beside its clock.tcl): a hold margin of
# its own, a slew margin for the repair of slew and load on the extracted
# wires, and the share of the level's cells that hold buffers may add.
# Without one, hold takes the setup margin, slew 10% and buffers 1%.
set eco_hold_margin_ps $eco_margin_ps
set eco_slew_margin_pct 10
set eco_hold_buffer_percent 1
set eco_route_from_guides 0
if {[file exists $flow_dir/$level/eco.tcl]} {
  source $flow_dir/$level/eco.tcl
}

open_built_stage 5_route

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports

# ============================================================================
# Extracted timing
# ============================================================================

# Extraction rewrites every routed wire and drops the router's patches, so
# the routed database is extracted in a session of its own and this one
# reads the SPEF. Parasitics are read back from SPEF, never taken straight
# from extract_parasitics: with two corners loaded, the direct result put
# setup over 100 ps away from the value that sign-off reads.
proc extract_to_spef {odb spef} {
  exec openroad -threads [thread_count] -no_init -no_splash -exit << "
    read_db $odb
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
  " >@ stdout 2>@ stderr
  read_spef $spef
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
      > $::build_dir/reports/${stage}_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
      > $::build_dir/reports/${stage}_hold_$corner.txt
  }
}

extract_to_spef $build_dir/5_route.odb $build_dir/5_3_eco_before.spef
report_stage 5_3_eco_before
report_corners 5_3_eco_before

# ECO_REPAIR=0 passes the routed layout on unchanged.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
puts "eco: before repair, setup [sta::format_time [sta::worst_slack_cmd max] 1], hold [sta::format_time [sta::worst_slack_cmd min] 1], $electrical slew, load or fanout violations"
set misses [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || $electrical > 0}]
set enabled [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {!$misses || !$enabled} {
  puts "eco: the routed layout stands unchanged"
  save_stage 5_3_eco
  exit
}

# ============================================================================
# Snapshot
# ============================================================================

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$inst getMaster] getName] \
        [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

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

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# ============================================================================
# Repair
# ============================================================================

# Nets that the repair changes are estimated from their Steiner trees, and
# the rest keep their extracted parasitics. Rebuffering is left out because
# it builds its trees from the global routes, and the routes restored from
# the guides are not complete for every net (RSZ-0074).
global_route -start_incremental
est::set_parasitics_src placement

# Slew and load first: the routed wires of long nets read slower edges
# than the global routes that the earlier repair saw (run 025 at the top:
# 30 pins over the slew limit at SS).
repair_design -slew_margin $eco_slew_margin_pct
# Buffer removal and cloning are left out too: removing a buffer stopped
# the incremental global route on a net whose routing no longer reached
# the pin (GRT-0703, run 031 at the top), so setup is repaired by sizing.
repair_timing -setup -repair_tns 100 -setup_margin $eco_margin_ps -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_hold_buffer_percent

# ============================================================================
# Legalization
# ============================================================================

# Cells that kept their master are locked, so only new and resized cells
# move.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $added cells added, $resized resized"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Global route of the changed nets
# ============================================================================

# A net is rerouted when any of its pins changed, moved or now lies on a
# cell of another master.
set changed 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets with changed pins"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt

# ============================================================================
# Fill and detailed route
# ============================================================================

# Fill goes in ahead of the router, which must see the decaps' M1. The
# untouched rows get back the fillers that they had.
set fillers {}
foreach flavour $vt_flavours {
  foreach name $filler_cells {
    lappend fillers ${name}_ASAP7_75t_[vt_tag $flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_signature $net]
}

# A level that sets eco_route_from_guides has every signal wire removed
# here, and the router lays all nets again along their global routes (the
# guides of the route stage, and the incremental global route's for the
# changed nets). Every such net must have guides.
if {$eco_route_from_guides} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
        && [llength [$net getGuides]] == 0} {
      error "eco: net [$net getName] has no global route to follow"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: every signal wire removed ($removed nets); detailed routing starts from the global routes"
}

# The router keeps the existing wires, but its first two passes still visit
# the whole block, so an ECO costs about as much as those passes.
# It can stop on a pin without an access point (DRT-1231) on a net that the
# repair did not touch, as the slice's did with 510 hold buffers. The wires
# of that pin's cell are then removed, and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt \
      -droute_end_iter 64 -verbose 1]
  } message]
  if {!$failed} {
    break
  }
  if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> name pin]} {
    error "eco: detailed routing stopped: $message"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name for the pin without access"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: wire of [$net getName] removed, since $name/$pin has no access point"
    }
  }
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || ![design_is_routed]} {
  error "eco: detailed routing left $violations violations or open nets"
}

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted, $violations routing violations"

global_connect
save_stage 5_3_eco

# ============================================================================
# Extracted timing after the repair
# ============================================================================

# The stage's database is written already, so extraction may alter it here.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
read_spef $build_dir/5_3_eco.spef
report_stage 5_3_eco
report_corners 5_3_eco
