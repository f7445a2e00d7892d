# ============================================================================
# floorplan.tcl  Slice outline, masks, taps, power grid and pins
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/common/session.tcl
source $flow_dir/common/scan.tcl

# ============================================================================
# Netlist
# ============================================================================

read_layouts
read_timing_views slow
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

check_constraints 1_synth

# ============================================================================
# Scan flops
# ============================================================================

replace_scan_flops scan_en

# ============================================================================
# Outline
# ============================================================================

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area * $layout_growth + $macro_area) / $target_utilization}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {$core_area / $core_height}]

# Whole sites of two rows' worth keep the die on the cells' grid.
set grid [expr {2 * $site_width}]
set derived_width [expr {ceil(($core_width + 2 * $core_margin) / $grid) * $grid}]
puts [format "outline: cells %.1f um2, masks %.1f um2, derived die %.3f x %.3f um" \
  $cell_area $macro_area $derived_width $die_height]

# From RTL freeze the outline stands, since the top is built to it and the
# pins lie on it; the derived width is a check that it still fits.
set die_width $frozen_die_width
if {abs($derived_width - $die_width) > 0.05 * $die_width} {
  error [format "floorplan: derived width %.3f um is more than 5%% from the frozen %.3f um" \
    $derived_width $die_width]
}
puts [format "outline: die %.3f x %.3f um (frozen)" $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Masks
# ============================================================================

# Banks stand in columns: the even bank on the west (MY, pins east), the odd
# bank on the east (R0, pins west), buffer 0 at the north edge.
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $units}]
set core_right  [expr {double([$core xMax]) / $units}]
set core_top    [expr {double([$core yMax]) / $units}]

set masks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend masks $inst
  }
}
set masks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $masks]
if {[llength $masks] != 4} {
  error "floorplan: [llength $masks] masks found, 4 expected"
}

# place_macro puts a mask's M4 pins on track, so the top mask's origin is
# rounded down to the M4 pitch to keep it inside the core. Stacked masks keep
# a gap: abutted, the router could not reach the lower mask's top pin
# (rd_out[0]) without an M4 spacing fault against the upper one.
set m4_pitch 0.048
foreach inst $masks column {west west east east} row {0 1 0 1} {
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  set top_y  [expr {floor(($core_top - $height) / $m4_pitch) * $m4_pitch}]
  set y      [expr {$top_y - $row * ($height + $mask_stack_gap)}]
  if {$column eq "west"} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] \
      -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Taps
# ============================================================================

# Rows stop a halo short of each mask, and each row piece gets end taps.
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $mask_halo \
  -halo_width_y   $mask_halo

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width [lindex $rail_grid 0] -pitch [lindex $rail_grid 2] \
  -offset [lindex $rail_grid 3] -followpins
add_pdn_stripe -grid core -layer M2 -width [lindex $rail_grid 0] -pitch [lindex $rail_grid 2] \
  -offset [lindex $rail_grid 3] -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $m5_straps 0] -spacing [lindex $m5_straps 1] \
  -pitch [lindex $m5_straps 2] -offset [lindex $m5_straps 3]
add_pdn_stripe -grid core -layer M6 -width [lindex $m6_straps 0] -spacing [lindex $m6_straps 1] \
  -pitch [lindex $m6_straps 2] -offset [lindex $m6_straps 3]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The masks' supply pins are M4 bars under the M5 straps.
define_pdn_grid -name masks -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $mask_halo $mask_halo $mask_halo $mask_halo]
add_pdn_connect -grid masks -layers {M4 M5}

pdngen

# ============================================================================
# Pins
# ============================================================================

# The pins stand where a placed slice put them (flow/bin_slice/pins.tcl,
# written by make slice-pins), so that the top, which is routed to them, stays
# valid from one slice run to the next. The clock enters at the middle of
# the south edge, where the tree starts.
source $flow_dir/bin_slice/pins.tcl
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "floorplan: pin [$bterm getName] is not placed by pins.tcl"
  }
  [lindex $bpins 0] setPlacementStatus FIRM
}

# ============================================================================
# Checks and database
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
check_macros
check_supply_pins

save_stage 2_floorplan
report_stage 2_floorplan
