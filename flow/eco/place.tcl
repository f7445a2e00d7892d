# ============================================================================
# place.tcl  Change list, placement, clock, scan and repair on a routed level
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/common/session.tcl
source $flow_dir/common/built.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/eco/changes.tcl

set eco_hold_margin_ps $eco_margin_ps
set eco_slew_margin_pct 10
if {[file exists $flow_dir/$level/eco.tcl]} {
  source $flow_dir/$level/eco.tcl
}
source $flow_dir/eco/$level.tcl

set start_dir   [file normalize $::env(START_DIR)]
set change_list [file normalize $::env(CHANGE_LIST)]

read_corner_views {slow fast}
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_clock_wire_rc

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
set summary [open $build_dir/reports/eco_place.txt w]
proc note {line} {
  puts "eco: $line"
  puts $::summary $line
}

# The incremental global route must see every edit from here on.
global_route -start_incremental

# ============================================================================
# Frozen layout
# ============================================================================

set frozen [dict create]
set removed_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    continue
  }
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set pins_before [net_pins]

set chains_before [trace_chains $scan_chain_count]
note "chains before: [lmap chain $chains_before {expr {[llength $chain] - 1}}]"

foreach entry $removed_fill {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}

# ============================================================================
# Change list
# ============================================================================

source $change_list

set new_flops [dict keys $eco_flops]
note "change list [file tail $change_list]: [llength $eco_added] cells added ([llength $new_flops] registers), [llength $eco_removed] removed"
foreach entry $eco_removed {
  note "removed [lindex $entry 0] ([lindex $entry 1])"
}

foreach name $eco_added {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" &&
        !([dict exists $eco_flops $name] && $pin in {CLK SE SI})} {
      error "eco: input $name/$pin is left open by the change list"
    }
  }
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of its nets' centres, each net counted
# from its placed pins; nets of more than max_fanout pins are left out. A
# cell that reaches only ports starts there. Rounds let cells that reach
# only other new cells follow them.
set targets [dict create]
proc placement_target {inst} {
  set inner {}
  set outer {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[llength [$net getITerms]] > $::max_fanout + 1} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[dict exists $::targets [$cell getName]]} {
        lappend points [dict get $::targets [$cell getName]]
      } elseif {[$cell isPlaced]} {
        lappend points [term_center $other]
      }
    }
    set inside [llength $points]
    foreach bterm [$net getBTerms] {
      lappend points [term_center $bterm]
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    if {$inside > 0} {
      lappend inner $point
    } else {
      lappend outer $point
    }
  }
  set points [expr {[llength $inner] > 0 ? $inner : $outer}]
  if {[llength $points] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach name $eco_added {
    set target [placement_target [$block findInst $name]]
    if {$target ne ""} {
      dict set targets $name $target
    }
  }
}
foreach name $new_flops {
  if {![dict exists $targets $name]} {
    dict set targets $name [center [$block findInst [dict get $eco_flops $name]]]
    note "$name reaches no placed cell; it starts at its clock reference"
  }
}
foreach name $eco_added {
  if {![dict exists $targets $name]} {
    error "eco: $name reaches no placed cell or port"
  }
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A new gate takes the place of a free spare of the same cell (any flavour)
# within spare_reach_um of its start. The spare keeps its name, master and
# place, and its tie is cut.
proc free_spares {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+\.cell\d+$} [$inst getName]] ||
        [string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*.low [$net getName]])} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [signal_loads $net] > 0} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

set spares [free_spares]
set reach [expr {round($spare_reach_um * [$block getDbUnitsPerMicron])}]
set bound [dict create]
foreach name $eco_added {
  if {[dict exists $eco_flops $name]} {
    continue
  }
  set inst [$block findInst $name]
  set kind [footprint [$inst getMaster]]
  set best ""
  set best_distance $reach
  foreach spare $spares {
    if {[footprint [$spare getMaster]] ne $kind || [dict exists $bound [$spare getName]]} {
      continue
    }
    set gap [distance [center $spare] [dict get $targets $name]]
    if {$gap <= $best_distance} {
      set best $spare
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    continue
  }
  $best setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    set spare_iterm [$best findITerm $pin]
    if {[$spare_iterm getNet] ne "NULL"} {
      $spare_iterm disconnect
    }
    $spare_iterm connect $net
  }
  odb::dbInst_destroy $inst
  dict set bound [$best getName] $name
  dict unset targets $name
  note [format "%s bound to spare %s (%s), %.1f um from its start" $name [$best getName] \
    [[$best getMaster] getName] [ord::dbu_to_microns $best_distance]]
}
set placed {}
foreach name $eco_added {
  if {[$block findInst $name] ne "NULL"} {
    lappend placed $name
  }
}
set eco_added $placed

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

foreach name $eco_added {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [dict get $targets $name] x y
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Frozen cells are locked, so that only the new ones move, and get their
# own status back after.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

set moved {}
foreach name $eco_added {
  set inst [$block findInst $name]
  lappend moved [ord::dbu_to_microns [distance [center $inst] [dict get $targets $name]]]
}
if {[llength $moved] > 0} {
  note [format "%d new cells placed, legalization moved them %.2f um on average, %.2f at most" \
    [llength $moved] [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}] [tcl::mathfunc::max {*}$moved]]
}

# ============================================================================
# Clock
# ============================================================================

# A new register joins the leaf net of the nearest register of its clock
# reference's branch (the same clock gate, or the free-running tree), among
# leaves under max_fanout loads. The tree itself stays as built.
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $frozen [$inst getName]] &&
      ![string match spare_* [$inst getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}

set clock_nets [dict create]
foreach name $new_flops {
  set inst [$block findInst $name]
  set root [clock_root [$block findInst [dict get $eco_flops $name]]]
  if {$root eq "" || ![dict exists $domains $root]} {
    error "eco: no clock branch found for the reference of $name"
  }
  set best ""
  foreach flop [dict get $domains $root] {
    set net [[$flop findITerm CLK] getNet]
    if {[signal_loads $net] >= $max_fanout} {
      continue
    }
    set gap [distance [center $flop] [center $inst]]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: every leaf of $root is full"
  }
  [$inst findITerm CLK] connect $best
  dict lappend clock_nets [$best getName] $name
  note [format "%s clocked from %s (%s), nearest leaf register %.1f um away" $name [$best getName] \
    $root [ord::dbu_to_microns $best_distance]]
}

# ============================================================================
# Scan
# ============================================================================

# Chains take new registers of their own clock port, one at a time, the
# closest pair of register and chain first. Only the shortest chains take
# one, so that lengths stay within one of each other; a chain of the same
# port needs no lockup latch, as in the frozen stitching. Each register goes
# before or after its nearest register on the chain, whichever adds less
# wire. New scan enables hang on a scan_en buffer of their own beside the
# pin: joining the frozen enable tree would reroute whole leaves of it.
set chains $chains_before
set places {}
set ports {}
foreach chain $chains {
  set points {}
  foreach stop $chain {
    lappend points [center [$stop getInst]]
  }
  lappend places $points
  lappend ports [clock_port [[lindex $chain 0] getInst]]
}

if {[llength $new_flops] > 0} {
  set scan_enable_pin [$block findBTerm scan_en]
  set enable_buffer [odb::dbInst_create $block [eco_master $buffer_cell] eco_scan_enable]
  set scan_enable [odb::dbNet_create $block eco_scan_enable_net]
  [$enable_buffer findITerm A] connect [$scan_enable_pin getNet]
  [$enable_buffer findITerm Y] connect $scan_enable
  lassign [term_center $scan_enable_pin] x y
  $enable_buffer setLocation $x $y
  $enable_buffer setPlacementStatus PLACED
  lappend eco_added [$enable_buffer getName]
}

# Stitch hold at FF, with estimated wire on the frozen nets and none on the
# tried links: a link whose capture clock comes later than its launch
# clock by more than the register's clock-to-output would need hold
# buffers.
estimate_parasitics -placement
set stitch_hold_target [expr {$eco_hold_margin_ps + $eco_hold_estimate_ps}]
proc stitch_hold {iterms} {
  set pins {}
  foreach iterm $iterms {
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
      if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} {
        lappend pins $pin
      }
    }
  }
  set paths [find_timing_paths -corner fast -path_delay min -through $pins]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

proc stitch {inst stop} {
  set link [$stop getNet]
  $stop disconnect
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    [$inst findITerm QN] connect $output
  }
  $stop connect $output
  return $link
}

proc unstitch {inst stop link} {
  $stop disconnect
  [$inst findITerm SI] disconnect
  $stop connect $link
}

set pending $new_flops
while {[llength $pending] > 0} {
  set lengths [lmap chain $chains {expr {[llength $chain] - 1}}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  foreach name $pending {
    set inst [$block findInst $name]
    set port [clock_port $inst]
    set place [center $inst]
    for {set index 0} {$index < [llength $chains]} {incr index} {
      if {[lindex $lengths $index] != $shortest || [lindex $ports $index] ne $port} {
        continue
      }
      foreach point [lrange [lindex $places $index] 0 end-1] {
        set gap [distance $point $place]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $name]
        }
      }
    }
  }
  if {$best eq ""} {
    error "scan: no chain of the clock port of [lindex $pending 0] may take it"
  }
  lassign $best gap name
  set pending [lsearch -all -inline -not -exact $pending $name]
  set inst [$block findInst $name]
  set place [center $inst]
  set port [clock_port $inst]

  # Links that the register can break, by the wire it adds: into the SI of
  # each stop of the shortest chains of its port, scan_out's buffer included
  set links {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $lengths $index] != $shortest || [lindex $ports $index] ne $port} {
      continue
    }
    set points [lindex $places $index]
    set previous [term_center [$block findBTerm "scan_in\[$index\]"]]
    for {set at 0} {$at < [llength $points]} {incr at} {
      set point [lindex $points $at]
      set added [expr {[distance $previous $place] + [distance $place $point] - [distance $previous $point]}]
      lappend links [list $added $index $at]
      set previous $point
    }
  }
  set links [lrange [lsort -integer -index 0 $links] 0 [expr {$stitch_candidates - 1}]]

  # The link of least wire whose two new stitches meet hold without a
  # buffer, else the one with the best hold
  set chosen ""
  foreach candidate $links {
    lassign $candidate added index at
    set stop [lindex $chains $index $at]
    set link [stitch $inst $stop]
    set slack [stitch_hold [list [$inst findITerm SI] $stop]]
    unstitch $inst $stop $link
    if {$slack eq "none"} {
      error "scan: no hold path through the stitch of $name on chain $index"
    }
    lappend candidate $slack
    if {$slack >= $stitch_hold_target} {
      set chosen $candidate
      break
    }
    if {$chosen eq "" || $slack > [lindex $chosen 3]} {
      set chosen $candidate
    }
  }
  lassign $chosen added index at slack

  set chain [lindex $chains $index]
  set stop [lindex $chain $at]
  stitch $inst $stop
  lset chains $index [linsert $chain $at [$inst findITerm SI]]
  lset places $index [linsert [lindex $places $index] $at $place]

  [$inst findITerm SE] connect $scan_enable
  note [format "%s on chain %d at %d of %d, %.1f um of added wire, stitch hold %.1f ps at FF" \
    $name $index $at [expr {[llength $chain] - 1}] [ord::dbu_to_microns $added] $slack]
}

set chains [trace_chains $scan_chain_count]
set lengths [lmap chain $chains {expr {[llength $chain] - 1}}]
note "chains after: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan: chain lengths differ by more than one: $lengths"
}

# ============================================================================
# Input ports
# ============================================================================

# New loads of an input port hang behind a port buffer of their own beside
# the pin, as buffer_ports gave every input, and the frozen loads keep the
# port's net to themselves.
set port_index 0
foreach port $eco_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $frozen [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block [eco_master $buffer_cell] eco_input$port_index]
  set buffered [odb::dbNet_create $block eco_input_net$port_index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [term_center $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend eco_added [$buffer getName]
  note "$port buffered by [$buffer getName] for [llength $loads] new loads"
  incr port_index
}
global_connect

# ============================================================================
# New loads on frozen buffer trees
# ============================================================================

# A new load of a frozen register's output, where the frozen layout
# buffered that output, joins the net of the register or of one of its
# buffers, whichever drives nearest to it; scan links stay as stitched.
# On the register's own net the new loads' wire would slow every frozen
# path from it (run 044: 17.5 fF on the single-flavour scan flop of a read
# pointer of the queue, whose frozen paths lost 80 ps). Only the buffers
# right after the register count, hold buffers aside, which delay on
# purpose: a load deeper in the tree, or behind the buffers of a logic
# cell, would wait for one more buffer (run 045's first placement lost 57
# and 99 ps so on the clock-gate enables of the queue). A buffer passes its
# input on unchanged, so the function stays the same.
proc is_tree_buffer {inst} {
  return [expr {[dict exists $::frozen [$inst getName]] && ![string match hold* [$inst getName]] &&
                [regexp {^BUFx[0-9]+f?_ASAP7} [[$inst getMaster] getName]]}]
}

proc buffer_tree {net} {
  set drivers [list [list $net [net_driver $net]]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_tree_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} {
      lappend drivers [list $output [$inst findITerm Y]]
    }
  }
  return $drivers
}

set moved_loads 0
dict for {name terms} $pins_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![dict exists $frozen [[$driver getInst] getName]] ||
      ![string match *DF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set old_loads [dict create]
  foreach term $terms {
    dict set old_loads "[lindex $term 0]/[lindex $term 2]" 1
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} &&
        ![dict exists $old_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  set tree [buffer_tree $net]
  if {[llength $tree] < 2} {
    continue
  }
  foreach iterm $new_loads {
    set place [term_center $iterm]
    set best ""
    foreach entry $tree {
      set gap [distance [term_center [lindex $entry 1]] $place]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap [lindex $entry 0]]
      }
    }
    set target [lindex $best 1]
    if {$target ne $net} {
      $iterm disconnect
      $iterm connect $target
      incr moved_loads
      note "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from $name to [$target getName], driven [format %.1f [ord::dbu_to_microns [lindex $best 0]]] um away"
    }
  }
}
note "$moved_loads new loads moved onto frozen buffer trees"

# ============================================================================
# Repair of the new and changed paths
# ============================================================================

# Unchanged nets keep their extracted parasitics from the frozen SPEF; the
# changed and new ones are estimated from their Steiner trees. The SPEF is
# read without the changed nets, whose pins it no longer matches, and
# without coupling to nets that are gone.
proc spef_without {source target skipped gone} {
  set skip [dict create]
  foreach name $skipped {
    dict set skip [string map {\\ {}} $name] 1
  }
  set absent [dict create]
  foreach name $gone {
    dict set absent [string map {\\ {}} $name] 1
  }
  set input [open $source]
  set output [open $target w]
  set dropped [dict create]
  set removed [dict create]
  set section ""
  set copying 1
  while {[gets $input line] >= 0} {
    set coupled 0
    if {[string match {\*NAME_MAP*} $line] || [string match {\*PORTS*} $line]} {
      set section [lindex $line 0]
    } elseif {[string match {\*D_NET *} $line]} {
      set section D_NET
      set copying [expr {![dict exists $dropped [lindex $line 1]]}]
    } elseif {[string match {\*CAP*} $line] || [string match {\*RES*} $line]} {
      set section [lindex $line 0]
    } elseif {$section eq "*NAME_MAP" && [regexp {^(\*\d+) (.*)$} $line -> index name]} {
      set plain [string map {\\ {}} $name]
      if {[dict exists $skip $plain]} {
        dict set dropped $index 1
      }
      if {[dict exists $absent $plain]} {
        dict set removed $index 1
      }
    } elseif {$section eq "*CAP" && $copying} {
      foreach {reference index} [regexp -all -inline {(\*\d+):} $line] {
        if {[dict exists $removed $index]} {
          set coupled 1
        }
      }
    }
    if {$copying && !$coupled} {
      puts $output $line
    }
    if {[string match {\*END*} $line]} {
      set copying 1
    }
  }
  close $input
  close $output
  return [dict size $dropped]
}


# read_spef drops every estimate, so the changed nets' estimates are written
# as SPEF and joined to the kept SPEF, in its units: read after the kept
# SPEF alone, they timed with no wire at all (run 044: +25.4 ps estimated
# against -103.4 extracted on a net of 12.8 fF of wire).
proc spef_units {file} {
  set scale [dict create FF 1e-15 PF 1e-12 NF 1e-9 OHM 1 KOHM 1e3]
  set units [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(C|R)_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      if {![dict exists $scale $unit]} {
        error "eco: $file: unknown unit $unit"
      }
      dict set units $kind [expr {$value * [dict get $scale $unit]}]
    }
    if {[string match {\*D_NET *} $line]} {
      break
    }
  }
  close $handle
  if {![dict exists $units C] || ![dict exists $units R]} {
    error "eco: $file has no capacitance or resistance unit"
  }
  return $units
}

proc spef_join {kept estimated target names} {
  set to [spef_units $kept]
  set from [spef_units $estimated]
  set c_factor [expr {[dict get $from C] / [dict get $to C]}]
  set r_factor [expr {[dict get $from R] / [dict get $to R]}]
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  file copy -force $kept $target
  set input [open $estimated]
  set output [open $target a]
  set copying 0
  set section ""
  set joined [dict create]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> raw total]} {
      set name [string map {\\ {}} $raw]
      set copying [dict exists $wanted $name]
      if {$copying} {
        dict set joined $name 1
        set line "*D_NET $raw [expr {$total * $c_factor}]"
      }
      set section ""
    } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    } elseif {$copying && $section eq "CAP" && [regexp {^(\d+ \S+) (\S+)$} $line -> head value]} {
      set line "$head [expr {$value * $c_factor}]"
    } elseif {$copying && $section eq "RES" && [regexp {^(\d+ \S+ \S+) (\S+)$} $line -> head value]} {
      set line "$head [expr {$value * $r_factor}]"
    } elseif {$copying && $section in {CAP RES} && [string trim $line] ne ""} {
      error "eco: $estimated: line not understood: $line"
    }
    if {$copying} {
      puts $output $line
    }
  }
  close $input
  close $output
  return $joined
}

# Run again once the stage has changed more nets
proc read_parasitics {} {
  global block build_dir start_dir pins_before changed
  set changed [changed_nets $pins_before]
  set kept_spef $build_dir/eco_kept.spef
  set gone {}
  foreach name [dict keys $pins_before] {
    if {[$block findNet $name] eq "NULL"} {
      lappend gone $name
    }
  }
  set dropped [spef_without $start_dir/final.spef $kept_spef $changed $gone]

  set estimate_base $build_dir/eco_estimate
  estimate_parasitics -placement -spef_file $estimate_base.spef
  if {[catch {exec cmp -s ${estimate_base}_slow.spef ${estimate_base}_fast.spef}]} {
    error "eco: the estimated parasitics differ between corners, which one joined SPEF cannot hold"
  }
  set joined_spef $build_dir/eco_joined.spef
  set joined [spef_join $kept_spef ${estimate_base}_slow.spef $joined_spef $changed]
  read_spef $joined_spef
  note "[llength $changed] changed nets, $dropped of them dropped from the frozen SPEF, [dict size $joined] estimated and joined to it"
  set unestimated {}
  foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 &&
        ![dict exists $joined [string map {\\ {}} $name]]} {
      lappend unestimated $name
    }
  }
  if {[llength $unestimated] > 0} {
    error "eco: [llength $unestimated] changed nets of two pins or more have no estimate: [lrange $unestimated 0 9]"
  }
}
read_parasitics

# Pins of the new cells, of the spares they took and of the changed nets,
# clock pins aside: the new and changed paths run through them.
proc eco_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] || ([dict exists $::frozen $name] && ![dict exists $::bound $name])} {
      continue
    }
    lappend pins {*}[get_pins -of_objects [get_cells $name]]
  }
  foreach name $::changed {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      lappend pins {*}[get_pins -of_objects $net]
    }
  }
  set kept {}
  foreach pin [lsort -unique $pins] {
    if {![sta::is_clock $pin] && [get_property $pin lib_pin_name] ne "CLK"} {
      lappend kept $pin
    }
  }
  return $kept
}

proc worst_slack {corner delay args} {
  set paths [find_timing_paths -corner $corner -path_delay $delay {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc report_new_paths {stage} {
  set pins [eco_pins]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set kind [dict get {max setup min hold} $delay]
      report_checks -corner $corner -path_delay $delay -through $pins -group_path_count 10 \
        -fields {slew cap fanout} -format full_clock_expanded \
        > $::build_dir/reports/${stage}_new_${kind}_$corner.txt
      report_checks -corner $corner -path_delay $delay -through $pins -group_path_count 100000 \
        -endpoint_path_count 1 -format end > $::build_dir/reports/${stage}_new_${kind}_${corner}_endpoints.txt
      note "$stage: $kind at $corner, [worst_slack $corner $delay -through $pins] ps through new and changed nets, [worst_slack $corner $delay] ps over all"
    }
  }
}
report_new_paths eco_before_repair

# ============================================================================
# Copies of frozen gates for their new loads
# ============================================================================

# A frozen gate whose net gained new loads, on a path under the setup
# target through its output, drives them from a copy of its own beside
# it, so that its frozen loads keep their net. A frozen flip-flop drives
# them through a buffer of their own. Buffering that net in repair moves
# frozen loads instead, each a rewired cell (a first placement without
# copies: 36 buffers, 116 frozen cells rewired).
proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
      if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc copy_for_new_loads {reason} {
  global block changed pins_before frozen eco_setup_margin_ps targets eco_added copies buffer_cell quiet max_fanout
  set made 0
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] ||
        ![dict exists $pins_before $name]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![dict exists $frozen [$inst getName]] || [$master isBlock] || [string match spare_* [$inst getName]] ||
        [regexp {^(DHL|DLL|ICG|TIE)} [$master getName]]} {
      continue
    }
    set register [regexp {^(SDF|DF)} [$master getName]]
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    if {$outputs != 1} {
      continue
    }

    set old_loads [dict create]
    foreach term [dict get $pins_before $name] {
      dict set old_loads "[lindex $term 0]/[lindex $term 2]" 1
    }
    set new_loads {}
    set kept_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $old_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
        incr kept_loads
      } else {
        lappend new_loads $iterm
      }
    }
    if {[llength $new_loads] == 0 || $kept_loads < 2} {
      continue
    }
    set slack [worst_slack slow max -through [sta_pins [list $driver]]]
    if {$reason eq "fanout"} {
      if {$kept_loads + [llength $new_loads] <= $max_fanout || $kept_loads > $max_fanout} {
        continue
      }
    } elseif {$slack eq "none" || $slack >= $eco_setup_margin_ps} {
      continue
    }

    set copy_net [odb::dbNet_create $block eco_copy_net$copies]
    if {$register} {
      set copy [odb::dbInst_create $block [eco_master $buffer_cell] eco_copy$copies]
      [$copy findITerm A] connect $net
      [$copy findITerm Y] connect $copy_net
    } else {
      set copy [odb::dbInst_create $block $master eco_copy$copies]
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL"} {
          continue
        }
        set held [$input isDoNotTouch]
        $input setDoNotTouch 0
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input
        $input setDoNotTouch $held
      }
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    }
    foreach iterm $new_loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    if {!$register} {
      $net setDoNotTouch 1
      lappend quiet $net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setOrient [$inst getOrient]
    $copy setPlacementStatus PLACED
    dict set targets [$copy getName] [center $inst]
    lappend eco_added [$copy getName]
    note [format "%s (%s) %s %s for %d new loads, %d frozen loads kept, %s ps at SS, for %s" \
      [$inst getName] [$master getName] [expr {$register ? "buffered by" : "copied as"}] [$copy getName] \
      [llength $new_loads] $kept_loads $slack $reason]
    incr copies
    incr made
  }
  if {$made > 0} {
    global_connect
    read_parasitics
  }
  return $made
}


# Repair may touch only changed and new nets: every other net is
# dont_touch while it runs. Hold repair only adds buffers. Setup repair
# sizes the new cells and buffers changed nets, with the frozen cells
# dont_touch, since a frozen cell that grew would no longer fit in its
# place. Buffers matter where the change list made a dead frozen cell of
# one load drive many (run 045: a NOR2x1 with 32 loads, 285 ps).
set protected {}
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_set [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend protected $net
  }
}

proc frozen_changes {} {
  set changes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::frozen $name] && [lindex [dict get $::frozen $name] 0] ne [[$inst getMaster] getName]} {
      lappend changes $name
    }
  }
  return $changes
}

proc frozen_resized {} {
  set resized {}
  foreach name [frozen_changes] {
    regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $::frozen $name] 0] {} before
    regsub {_ASAP7_75t_[A-Z]+$} [[[[ord::get_db_block] findInst $name] getMaster] getName] {} after
    if {$before ne $after} {
      lappend resized $name
    }
  }
  return $resized
}

# A frozen net that the new loads take over the fanout limit would be split
# by repair, which moves frozen loads: the new loads get a copy instead.
set copies 0
set quiet {}
copy_for_new_loads fanout

# The scan enable is constant in both modes, so repair would pass its new
# net by, as at the tree stage: the case is lifted while repair_design runs.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin_pct
set_case_analysis 0 [get_ports scan_en]

# A changed net of a frozen driver that gained no load keeps its frozen
# loads through setup repair: buffering it would only rewire them.
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isDoNotTouch] || ![dict exists $pins_before $name]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![dict exists $frozen [[$driver getInst] getName]]} {
    continue
  }
  set old_loads [dict create]
  foreach term [dict get $pins_before $name] {
    dict set old_loads "[lindex $term 0]/[lindex $term 2]" 1
  }
  set gained 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] &&
        ![dict exists $old_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      set gained 1
    }
  }
  if {!$gained} {
    $net setDoNotTouch 1
    lappend quiet $net
  }
}
note "[llength $quiet] changed nets without new loads kept from setup repair"

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set worst [worst_slack slow max -through [eco_pins]]
if {$worst ne "none" && $worst < $eco_setup_margin_ps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap
}
foreach inst $held {
  $inst setDoNotTouch 0
}
copy_for_new_loads setup

# Buffering runs with the frozen cells free, since a buffer before loads
# stops on a dont_touch load (RSZ-3006). Its moves are limited to buffers
# and load splits. Only what buffering leaves short then swaps frozen
# cells to a faster flavour, which keeps every frozen cell's footprint and
# place. A frozen cell that changed size fails the stage.
set worst [worst_slack slow max -through [eco_pins]]
if {$worst ne "none" && $worst < $eco_setup_margin_ps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence "buffer,split" \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap \
    -skip_last_gasp
}
set worst [worst_slack slow max -through [eco_pins]]
if {$worst ne "none" && $worst < $eco_setup_margin_ps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence "vt_swap" \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_last_gasp
}
if {[llength [frozen_resized]] > 0} {
  error "eco: repair resized frozen cells: [lrange [frozen_resized] 0 9]"
}
note "setup repair: [llength [frozen_changes]] frozen cells to a faster flavour"

# Where sizing the new cells is not enough, the combinational cells of the
# new paths under the margin take the fastest flavour of their footprint,
# frozen ones too: a flavour swap keeps a cell's place and wires, as in the
# swap stage. A swap that takes hold through its cell below both the margin
# and what it was is undone.
set fast_tag [vt_tag [lindex $vt_flavours end]]
proc swap_to_fast {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$::fast_tag fast_name
  set fast [[ord::get_db] findMaster $fast_name]
  if {$fast eq "NULL" || $fast eq [$inst getMaster]} {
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
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![string match *DF* $master] &&
        ![string match *DLL* $master] && ![string match ICG* $master] && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

# The worst new path under the margin takes the fastest flavour for all of
# its cells at once, and each swap that takes hold through its cell below
# both the margin and what it was is undone. An endpoint that gains nothing
# is left, and the next one taken. Trying one cell at a time, with the
# whole set of new paths timed for each, took over half an hour once the
# estimates carried the changed nets' wire (run 045). This runs again after
# hold repair, whose buffers can slow a setup path that shares a changed net.
proc swap_for_setup {pins} {
  global eco_setup_margin_ps eco_hold_margin_ps
  set swapped {}
  set hopeless [dict create]
  for {set round 0} {$round < 60} {incr round} {
    set path ""
    foreach candidate [find_timing_paths -corner slow -path_delay max -through $pins \
                         -slack_max $eco_setup_margin_ps -group_path_count 200 -endpoint_path_count 1] {
      if {![dict exists $hopeless [get_full_name [get_property $candidate endpoint]]]} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} {
      break
    }

    # Path objects go stale once the timer runs again: keep what is needed.
    set endpoint [get_property $path endpoint]
    set before [get_property $path slack]
    set changed {}
    foreach inst [path_cells $path] {
      set master [$inst getMaster]
      set cell_pins [get_pins -of_objects [get_cells [$inst getName]]]
      set hold_before [worst_slack fast min -through $cell_pins]
      if {![swap_to_fast $inst]} {
        continue
      }
      set hold_after [worst_slack fast min -through $cell_pins]
      if {$hold_after ne "none" && $hold_after < $eco_hold_margin_ps && $hold_after < $hold_before} {
        $inst swapMaster $master
        continue
      }
      lappend changed [list $inst [$master getName]]
    }
    set after [worst_slack slow max -to $endpoint]
    if {[llength $changed] == 0 || $after eq "none" || $after < $before + 0.5} {
      foreach entry $changed {
        [lindex $entry 0] swapMaster [[ord::get_db] findMaster [lindex $entry 1]]
      }
      note "setup: no flavour swap helps [get_full_name $endpoint] further ([format %.1f $before] ps)"
      dict set hopeless [get_full_name $endpoint] 1
      continue
    }
    foreach entry $changed {
      lappend swapped "[[lindex $entry 0] getName] [lindex $entry 1] -> [[[lindex $entry 0] getMaster] getName]"
    }
  }
  note "setup: [llength $swapped] cells to the fastest flavour, new and changed paths now at [worst_slack slow max -through $pins] ps"
  foreach line $swapped {
    note "swapped $line"
  }
  return $swapped
}

swap_for_setup [eco_pins]
set flavour_swaps [frozen_changes]

foreach net $quiet {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin [expr {$eco_hold_margin_ps + $eco_hold_estimate_ps}] \
  -max_buffer_percent $eco_hold_buffer_percent

foreach net $protected {
  $net setDoNotTouch 0
}
if {[frozen_changes] ne $flavour_swaps} {
  error "eco: hold repair changed frozen cells: [frozen_changes]"
}
swap_for_setup [eco_pins]

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] && ![is_fill $inst] && [$inst getName] ni $eco_added} {
    lappend repair_cells [$inst getName]
  }
}
note "repair added [llength $repair_cells] cells: $repair_cells"
lappend eco_added {*}$repair_cells
legalize
report_new_paths eco_after_repair

# ============================================================================
# Fill
# ============================================================================

# The router must see the decaps' metal, so fill goes in ahead of it. The
# filler placer treats fill as free space, so old fill can't simply be put
# back: the whole core is filled again, which gives every gap that no new
# cell touched the same cells, names and places as before.
set fillers {}
foreach flavour $vt_flavours {
  foreach name $filler_cells {
    lappend fillers ${name}_ASAP7_75t_[vt_tag $flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set same 0
foreach entry $removed_fill {
  lassign $entry name master x y orient status
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y] &&
      [$inst getOrient] eq $orient} {
    incr same
  }
}
set fill_count 0
foreach inst [$block getInsts] {
  incr fill_count [is_fill $inst]
}
note "fill: $same of [llength $removed_fill] cells as before, $fill_count in all"

# ============================================================================
# Checks
# ============================================================================

foreach name [dict keys $frozen] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne [lindex [dict get $frozen $name] 1]} {
    error "eco: $name is [$inst getPlacementStatus], was [lindex [dict get $frozen $name] 1]"
  }
}

set floating {}
set undriven {}
set empty 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set drivers [llength [$net getBTerms]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr drivers -1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  set loads [signal_loads $net]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    incr empty
  } elseif {$drivers == 0 && $loads > 0} {
    lappend undriven [$net getName]
  } elseif {$drivers > 1} {
    error "eco: net [$net getName] has $drivers drivers"
  }
}
if {[llength $undriven] > 0} {
  error "eco: nets without a driver: [lrange $undriven 0 9]"
}
note "$empty emptied nets removed"

# ============================================================================
# Global route of the changed nets
# ============================================================================

# A net is rerouted when any of its pins changed, moved or now lies on a
# cell of another master.
set changed [changed_nets $pins_before]

# Yosys refuses a netlist in which a cell and a net share a name.
foreach name $changed {
  if {[$block findInst $name] ne "NULL"} {
    error "eco: net $name has the name of a cell"
  }
}
set cleared 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
note "[llength $changed] nets with changed pins, $cleared wires removed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/eco_congestion.rpt

set handle [open $build_dir/eco_cells.txt w]
puts $handle [join [concat $eco_added [dict keys $bound]] "\n"]
close $handle
set handle [open $build_dir/eco_nets.txt w]
puts $handle [join $changed "\n"]
close $handle
set handle [open $build_dir/eco_removed.txt w]
puts $handle [join [lmap entry $eco_removed {lindex $entry 0}] "\n"]
close $handle

close $summary
save_stage eco_place
