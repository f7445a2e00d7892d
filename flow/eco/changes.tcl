# ============================================================================
# changes.tcl  Change-list commands and the netlist work of a layout ECO
# ============================================================================

set eco_added   {}
set eco_flops   [dict create]
set eco_removed {}
set eco_ports   {}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The database keeps a backslash before each bracket of a flattened name,
# and Yosys leaves a cell suffix on register names ($_DFFE_PP_). A change
# list may give either spelling, and a register without its suffix.
proc eco_spellings {name} {
  set plain [string map {\\[ [ \\] ]} $name]
  return [lsort -unique [list $name $plain [string map {[ \\[ ] \\]} $plain]]]
}

proc eco_register_names {} {
  if {![info exists ::eco_register_names]} {
    set ::eco_register_names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^(.*)\$_\w+_$} [$inst getName] -> stem]} {
        dict lappend ::eco_register_names $stem [$inst getName]
      }
    }
  }
  return $::eco_register_names
}

proc eco_inst {name} {
  set block [ord::get_db_block]
  foreach spelling [eco_spellings $name] {
    set inst [$block findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  foreach spelling [eco_spellings $name] {
    if {[dict exists [eco_register_names] $spelling]} {
      set names [dict get [eco_register_names] $spelling]
      if {[llength $names] == 1} {
        return [$block findInst [lindex $names 0]]
      }
    }
  }
  error "eco: no instance $name"
}

proc eco_net {name} {
  set block [ord::get_db_block]
  foreach spelling [eco_spellings $name] {
    set net [$block findNet $spelling]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

proc eco_master {name} {
  set db [ord::get_db]
  foreach candidate [list $name ${name}_ASAP7_75t_$::primary_tag] {
    set master [$db findMaster $candidate]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "eco: no master $name"
}

# ----------------------------------------------------------------------------
# Change-list commands
# ----------------------------------------------------------------------------

# New names are kept in the database's spelling, brackets escaped, as the
# frozen netlist's flattened names are.
proc eco_database_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco_net_add {name} {
  set block [ord::get_db_block]
  set name [eco_database_name $name]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
  return $name
}

proc eco_inst_add {name master} {
  set name [eco_database_name $name]
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::eco_added $name
  return $name
}

# A plain register master is taken as its scan twin.
proc eco_flop_add {name master clock_ref} {
  set reference [eco_inst $clock_ref]
  if {![string match SDF* [[$reference getMaster] getName]]} {
    error "eco: clock reference $clock_ref of $name is no scan flop"
  }
  set cell [eco_master $master]
  if {[regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} [$cell getName] -> size tag]} {
    if {![dict exists $::scan_sizes $size]} {
      error "eco: no scan twin for $master ($name)"
    }
    set cell [eco_master [dict get $::scan_sizes $size]_ASAP7_75t_$tag]
  }
  if {![string match SDF* [$cell getName]]} {
    error "eco: register $name has master [$cell getName], not a scan flop"
  }
  set name [eco_inst_add $name [$cell getName]]
  dict set ::eco_flops $name [$reference getName]
  return $name
}

# The clock and scan pins of new registers are the stage's to connect.
proc eco_connect {name pin net_name} {
  set inst [eco_inst $name]
  if {[dict exists $::eco_flops [$inst getName]] && $pin in {CLK SE SI}} {
    puts "eco: $name/$pin left to the stage, not connected to $net_name"
    return
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [eco_net $net_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_disconnect {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

proc eco_inst_remove {name} {
  set inst [eco_inst $name]
  set name [$inst getName]
  if {[$inst isDoNotTouch]} {
    error "eco: $name is dont_touch"
  }
  set index [lsearch -exact $::eco_added $name]
  if {$index >= 0} {
    set ::eco_added [lreplace $::eco_added $index $index]
    dict unset ::eco_flops $name
  } else {
    lappend ::eco_removed [list $name [[$inst getMaster] getName]]
  }
  odb::dbInst_destroy $inst
}

proc eco_port_net {port} {
  set block [ord::get_db_block]
  foreach spelling [eco_spellings $port] {
    set bterm [$block findBTerm $spelling]
    if {$bterm ne "NULL"} {
      break
    }
  }
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  if {[$bterm getName] ni $::eco_ports} {
    lappend ::eco_ports [$bterm getName]
  }
  return [$net getName]
}

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

# Each signal net's pins, with the place, orientation and footprint of
# their cells. Flavours of one cell share their pin shapes, so a flavour
# swap leaves a net's wires as good as they were.
proc footprint {master} {
  regsub {_ASAP7_75t_\w+$} [$master getName] {} name
  return $name
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [footprint [$inst getMaster]] \
        [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc changed_nets {before} {
  set changed {}
  dict for {name terms} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend changed $name
    }
  }
  return $changed
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate (or port) at the head of a register's branch of the tree
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc signal_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The next stop of a chain from a net: a scan input, or the buffer that
# drives a scan_out port. Buffers on the way (hold buffers, the scan_in
# buffers) are passed.
proc chain_next {net} {
  set stops {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $iterm
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        if {[llength [$output getBTerms]] > 0 &&
            [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
          lappend stops $iterm
        } else {
          lappend pending $output
        }
      }
    }
  }
  return $stops
}

# Chains as lists of stops from scan_in to scan_out: each stop is the pin
# that the link ends on, a flop's SI or the scan_out buffer's input.
proc trace_chains {chain_count} {
  set block [ord::get_db_block]
  set chains {}
  for {set i 0} {$i < $chain_count} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set stops {}
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        error "scan: chain $i forks or stops after [llength $stops] flops ([llength $next] next stops)"
      }
      set stop [lindex $next 0]
      lappend stops $stop
      if {[[$stop getMTerm] getName] ne "SI"} {
        break
      }
      set net [[[$stop getInst] findITerm QN] getNet]
      if {[llength $stops] > 100000} {
        error "scan: chain $i loops"
      }
    }
    lappend chains $stops
  }
  return $chains
}
