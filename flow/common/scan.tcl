# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by placement
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# swapMaster refuses a master with more pins, so each flop is rebuilt under
# its own name with the scan twin and its nets reconnected.
proc replace_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $master_name -> size tag]} {
      continue
    }
    if {![dict exists $::scan_sizes $size]} {
      error "no scan twin for $master_name ([$inst getName])"
    }
    set scan_master [$db findMaster [dict get $::scan_sizes $size]_ASAP7_75t_$tag]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      [$scan_inst findITerm $term] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops replaced by scan flops"
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The port whose clock reaches the flop, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are lists of flops kept together in a chain (a synchronizer's two
# stages), sorted as one by the first flop's place. Each chain takes a strip of
# equal count across x, runs north up its west half and back down its east
# half, so that both of its ends lie near the south edge.
proc order_by_placement {units chain_count} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list {*}[center [lindex $unit 0]] $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set i 0} {$i < $chain_count} {incr i} {
    set first [expr {$i * $total / $chain_count}]
    set last [expr {($i + 1) * $total / $chain_count - 1}]
    set strip [lrange $keyed $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set chain {}
    foreach entry [concat $west $east] {
      lappend chain {*}[lindex $entry 2]
    }
    lappend chains $chain
  }
  return $chains
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The port buffers of flow placement stay: scan_in gets one once it has
# loads, and the chain's end takes the place of the tie that drove the
# scan_out buffer, since the RTL ties scan_out low. Where buffer_ports left
# a tied scan_out without a buffer, the chain's end gets one of its own, so
# that the port never loads the last flop's functional net.
proc connect_chain {flops scan_in scan_out index} {
  set block [ord::get_db_block]
  set net [port_net $block $scan_in]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $net
    }
  }

  set input_box [[$block findBTerm $scan_in] getBBox]
  insert_buffer -buffer_cell $::buffer_cell -net [get_nets $scan_in] \
    -location [list [ord::dbu_to_microns [$input_box xMin]] [ord::dbu_to_microns [$input_box yMin]]] \
    -buffer_name scan_in_buffer$index -net_name scan_in_buffered$index

  set bterm [$block findBTerm $scan_out]
  set output_net [$bterm getNet]
  set buffer ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [[$iterm getInst] findITerm A]
    }
  }
  if {$buffer ne ""} {
    set tie_net [$buffer getNet]
    $buffer disconnect
    $buffer connect $net
  } else {
    set tie_net $output_net
    $bterm disconnect
    set master [[ord::get_db] findMaster $::buffer_cell]
    set inst [odb::dbInst_create $block $master scan_out_buffer$index]
    set port_net [odb::dbNet_create $block scan_out_buffered$index]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    $bterm connect $port_net
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }

  if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
}

proc pin_x {block port} {
  set box [[$block findBTerm $port] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Chains of each clock domain take their own scan ports, listed as
# {port {scan_in ports} {scan_out ports}}, with inputs ordered along x.
proc stitch_scan_chains {domains sync_pattern} {
  set block [ord::get_db_block]
  set by_domain [dict create]
  set seconds [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set name [$inst getName]
    if {$sync_pattern ne "" && [regexp $sync_pattern $name -> prefix suffix] &&
        $suffix eq "stage2"} {
      dict set seconds $prefix $inst
      continue
    }
    set port [clock_port $inst]
    if {![dict exists $domains $port]} {
      error "scan: flop $name is clocked from '$port', which has no chains"
    }
    dict lappend by_domain $port $inst
  }

  set chain_index -1
  dict for {port ports} $domains {
    lassign $ports scan_ins scan_outs
    set units {}
    foreach inst [dict get $by_domain $port] {
      set unit [list $inst]
      if {$sync_pattern ne "" && [regexp $sync_pattern [$inst getName] -> prefix suffix] &&
          [dict exists $seconds $prefix]} {
        lappend unit [dict get $seconds $prefix]
        dict unset seconds $prefix
      }
      lappend units $unit
    }
    set pairs {}
    foreach scan_in $scan_ins scan_out $scan_outs {
      lappend pairs [list [pin_x $block $scan_in] $scan_in $scan_out]
    }
    set pairs [lsort -integer -index 0 $pairs]
    set chains [order_by_placement $units [llength $pairs]]
    foreach chain $chains pair $pairs {
      lassign $pair x scan_in scan_out
      connect_chain $chain $scan_in $scan_out [incr chain_index]
      puts "scan: $scan_in -> $scan_out, [llength $chain] flops on $port"
    }
  }
  if {[dict size $seconds] > 0} {
    error "scan: synchronizer stages without a first stage: [dict keys $seconds]"
  }
}
