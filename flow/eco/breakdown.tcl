# ============================================================================
# breakdown.tcl  ECO paths, estimated at placement or extracted
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/common/session.tcl
source $flow_dir/common/built.tcl

set view     $::env(BREAKDOWN_VIEW)
set cell_list [file normalize $::env(BREAKDOWN_CELLS)]
set output   [file normalize $::env(BREAKDOWN_PATHS)]

proc read_names {file} {
  if {![file exists $file]} {
    error "breakdown: no file $file"
  }
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

read_corner_views {slow fast}

# ============================================================================
# Parasitics
# ============================================================================

# The estimate is the placement stage's view: the frozen SPEF for every
# unchanged net and a Steiner estimate for each changed or new one, joined
# in the frozen SPEF's units. Nets that the change list emptied are dropped
# with their coupling, since their wires are gone after routing.
proc spef_units {file} {
  set scale [dict create FF 1e-15 PF 1e-12 NF 1e-9 OHM 1 KOHM 1e3]
  set units [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(C|R)_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      if {![dict exists $scale $unit]} {
        error "breakdown: $file: unknown unit $unit"
      }
      dict set units $kind [expr {$value * [dict get $scale $unit]}]
    }
    if {[string match {\*D_NET *} $line]} {
      break
    }
  }
  close $handle
  if {![dict exists $units C] || ![dict exists $units R]} {
    error "breakdown: $file has no capacitance or resistance unit"
  }
  return $units
}

proc join_estimates {frozen estimated target changed removed} {
  set absent [dict create]
  foreach name $removed {
    dict set absent [string map {\\ {}} $name] 1
  }
  set skip [dict create]
  foreach name $changed {
    dict set skip [string map {\\ {}} $name] 1
  }

  # Frozen SPEF less the changed and the gone nets
  set input [open $frozen]
  set output [open $target w]
  set dropped [dict create]
  set gone [dict create]
  set section ""
  set copying 1
  while {[gets $input line] >= 0} {
    set coupled 0
    if {[string match {\*NAME_MAP*} $line] || [string match {\*PORTS*} $line]} {
      set section [lindex $line 0]
    } elseif {[string match {\*D_NET *} $line]} {
      set section D_NET
      set copying [expr {![dict exists $dropped [lindex $line 1]] && ![dict exists $gone [lindex $line 1]]}]
    } elseif {[string match {\*CAP*} $line] || [string match {\*RES*} $line]} {
      set section [lindex $line 0]
    } elseif {$section eq "*NAME_MAP" && [regexp {^(\*\d+) (.*)$} $line -> index name]} {
      set plain [string map {\\ {}} $name]
      if {[dict exists $skip $plain]} {
        dict set dropped $index 1
      } elseif {[dict exists $absent $plain]} {
        dict set gone $index 1
      }
    } elseif {$section eq "*CAP" && $copying} {
      foreach {reference index} [regexp -all -inline {(\*\d+):} $line] {
        if {[dict exists $gone $index]} {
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

  # Estimates of the changed nets
  set to [spef_units $frozen]
  set from [spef_units $estimated]
  set c_factor [expr {[dict get $from C] / [dict get $to C]}]
  set r_factor [expr {[dict get $from R] / [dict get $to R]}]
  set input [open $estimated]
  set joined 0
  set copying 0
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> raw total]} {
      set copying [dict exists $skip [string map {\\ {}} $raw]]
      if {$copying} {
        incr joined
        set line "*D_NET $raw [expr {$total * $c_factor}]"
      }
      set section ""
    } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    } elseif {$copying && $section eq "CAP" && [regexp {^(\d+ \S+) (\S+)$} $line -> head value]} {
      set line "$head [expr {$value * $c_factor}]"
    } elseif {$copying && $section eq "RES" && [regexp {^(\d+ \S+ \S+) (\S+)$} $line -> head value]} {
      set line "$head [expr {$value * $r_factor}]"
    } elseif {$copying && $section in {CAP RES} && [string trim $line] ne ""} {
      error "breakdown: $estimated: line not understood: $line"
    }
    if {$copying} {
      puts $output $line
    }
  }
  close $input
  close $output
  return [list $joined [dict size $dropped] [dict size $gone]]
}

set eco_nets [read_names $build_dir/eco_nets.txt]
set eco_cells [read_names $build_dir/eco_cells.txt]

if {$view eq "estimate"} {
  read_db $build_dir/eco_place.odb
} else {
  read_db $build_dir/final.odb
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_clock_wire_rc
set block [ord::get_db_block]

if {$view eq "estimate"} {
  set frozen_spef [file normalize $::env(FROZEN_SPEF)]
  set base [file rootname $output]_estimate
  estimate_parasitics -placement -spef_file $base.spef
  if {[catch {exec cmp -s ${base}_slow.spef ${base}_fast.spef}]} {
    error "breakdown: the estimates differ between corners, which one joined SPEF cannot hold"
  }
  lassign [join_estimates $frozen_spef ${base}_slow.spef ${base}_joined.spef $eco_nets \
    [read_names $::env(BREAKDOWN_REMOVED)]] joined dropped gone
  read_spef ${base}_joined.spef
  file delete ${base}_slow.spef ${base}_fast.spef ${base}_joined.spef
  puts "breakdown: $joined of [llength $eco_nets] changed nets estimated, $dropped dropped from the frozen SPEF, $gone gone"
} elseif {$view eq "extracted"} {
  read_spef $build_dir/final.spef
} else {
  error "breakdown: unknown view $view"
}

# ============================================================================
# Paths
# ============================================================================

# The pins of the new cells and changed nets, clock pins aside, as the
# placement and final stages take them
set pins {}
foreach name $eco_cells {
  lappend pins {*}[get_pins -of_objects [get_cells $name]]
}
foreach name $eco_nets {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    lappend pins {*}[get_pins -of_objects $net]
  }
}
set eco_pins {}
foreach pin [lsort -unique $pins] {
  if {![sta::is_clock $pin] && [get_property $pin lib_pin_name] ne "CLK"} {
    lappend eco_pins $pin
  }
}

set handle [open $output w]
proc write_path {kind key path} {
  set points {}
  foreach point [get_property $path points] {
    lappend points [get_full_name [get_property $point pin]]
  }
  puts $::handle [join [list $kind $key [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path endpoint]] [join $points " "]] "\t"]
}

foreach {corner delay kind} {slow max setup fast min hold} {
  foreach path [find_timing_paths -corner $corner -path_delay $delay -through $eco_pins \
                  -group_path_count 100000 -endpoint_path_count 1] {
    write_path $kind-$corner [get_full_name [get_property $path endpoint]] $path
  }
}

# Hold buffers at FF and other listed cells at SS, each through its own pins.
# A swapped cell that was also copied is listed under both kinds.
if {$view eq "extracted"} {
  set wanted [dict create]
  foreach line [read_names $cell_list] {
    lassign [split $line "\t"] kind name
    dict lappend wanted $name $kind
  }
  set found 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $wanted $name]} {
      continue
    }
    incr found
    set cell_pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![sta::is_clock $pin] && [get_property $pin lib_pin_name] ne "CLK"} {
        lappend cell_pins $pin
      }
    }
    foreach kind [lsort -unique [dict get $wanted $name]] {
      set corner [expr {$kind eq "hold" ? "fast" : "slow"}]
      set delay [expr {$kind eq "hold" ? "min" : "max"}]
      set paths [find_timing_paths -corner $corner -path_delay $delay -through $cell_pins]
      if {[llength $paths] == 0} {
        puts $handle [join [list cell-$kind $name none none none] "\t"]
      } else {
        write_path cell-$kind $name [lindex $paths 0]
      }
    }
  }
  if {$found != [dict size $wanted]} {
    error "breakdown: $found of [dict size $wanted] listed cells found in the database"
  }
}
close $handle
puts "breakdown: $view paths written to $output"
