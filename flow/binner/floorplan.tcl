# ============================================================================
# floorplan.tcl  Top outline, slices, tables, taps, power grid and pins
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
set db [ord::get_db]
set units [[$block getTech] getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::units}] \
               [expr {double([$master getHeight]) / $::units}]]
}

set slices [instances_of bin_slice]
if {[llength $slices] != 4} {
  error "floorplan: [llength $slices] slices found, 4 expected"
}
lassign [size_of [lindex $slices 0]] slice_width slice_height

# South to north: south band, the slices' row, north band. The outline is
# 2:1, so the width follows from the height, and the centre column takes
# what the slices and channels leave. West to east: slice 0, channel,
# slice 1, centre column, slice 2, channel, slice 3.
set grid [expr {2 * $site_width}]
set die_height [expr {ceil((2 * $edge_margin + $south_band + $slice_height + $north_band) / $row_height) * $row_height}]
set die_width [expr {round(2 * $die_height / $grid) * $grid}]
set centre_column [expr {$die_width - 2 * $edge_margin - 4 * $slice_width - 2 * $slice_channel}]
if {$centre_column < $min_centre_column} {
  error [format "floorplan: centre column %.2f um, at least %.2f needed" $centre_column $min_centre_column]
}
puts [format "outline: die %.3f x %.3f um, centre column %.2f um" $die_width $die_height $centre_column]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Slices and tables
# ============================================================================

# Macro origins go on the M5 track pitch, so that the slices' pins and the
# tables' M4 pins land on the top's tracks.
set track_pitch 0.048
proc on_track {value} {
  return [expr {round($value / $::track_pitch) * $::track_pitch}]
}

set row_bottom [expr {$edge_margin + $south_band}]
set row_top    [expr {$row_bottom + $slice_height}]
# Each origin steps from the last by the slice and its gap, rounded down to
# the track pitch, so that no channel grows past its width.
proc step_on_track {value} {
  return [expr {floor($value / $::track_pitch + 1e-6) * $::track_pitch}]
}
set x [on_track $edge_margin]
foreach slice $slices gap [list $slice_channel $centre_column $slice_channel 0] {
  place_macro -macro_name [$slice getName] -location [list $x [on_track $row_bottom]] \
    -orientation R0
  $slice setPlacementStatus FIRM
  if {$gap == $centre_column} {
    set column_left [expr {$x + $slice_width}]
  }
  set x [expr {$x + [step_on_track [expr {$slice_width + $gap}]]}]
}
set column_right [expr {double([lindex [[lindex $slices 2] getLocation] 0]) / $units}]

# The tail table stands along the column's west side with its pins east,
# the state table at the column's south end with its pins west.
set tail [instances_of fakeram7_2048x39]
set state [instances_of fakeram7_64x256]
if {[llength $tail] != 1 || [llength $state] != 1} {
  error "floorplan: [llength $tail] tail and [llength $state] state tables found, one of each expected"
}
lassign [size_of $tail] tail_width tail_height
lassign [size_of $state] state_width state_height
set tail_x [expr {$column_left + 2 * $macro_halo}]
set tail_y [expr {$row_top - $tail_height}]
place_macro -macro_name [$tail getName] -location [list [on_track $tail_x] [on_track $tail_y]] \
  -orientation MY
$tail setPlacementStatus FIRM

set state_x [expr {$column_right - 2 * $macro_halo - $state_width}]
place_macro -macro_name [$state getName] -location [list [on_track $state_x] [on_track $row_bottom]] \
  -orientation R0
$state setPlacementStatus FIRM

# ============================================================================
# Taps
# ============================================================================

tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer settings} {
  lassign $settings width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# The top's own cell area: rails, M5 and M6 as in the slices, then M7 to reach
# the slices and an M8 and M9 mesh. The vias from M6 to M7 and from M8 to M9
# get a wider cut pitch, since pdngen's default arrays break the cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width [lindex $rail_grid 0] -pitch [lindex $rail_grid 2] \
  -offset [lindex $rail_grid 3] -followpins
add_pdn_stripe -grid core -layer M2 -width [lindex $rail_grid 0] -pitch [lindex $rail_grid 2] \
  -offset [lindex $rail_grid 3] -followpins
straps core M5 $m5_straps
straps core M6 $m6_straps
straps core M7 $m7_straps
straps core M8 $m8_straps
straps core M9 $m9_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices join on their M6 supply pins, the tables on their M4 bars.
define_pdn_grid -name slices -macro -cells bin_slice -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name tables -macro -cells {fakeram7_2048x39 fakeram7_64x256} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tables -layers {M4 M5}

pdngen

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# The clock spine starts at the south centre.
set middle [expr {$die_width / 2}]
set clock_x [expr {round(($middle - 0.012) / $track_pitch) * $track_pitch + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.084} \
  -force_to_die_boundary

set centre_left  [expr {$middle - $centre_pin_span / 2}]
set centre_right [expr {$middle + $centre_pin_span / 2}]
set_io_pin_constraint -region bottom:* -pin_names [port_names [lsearch -all -inline -not $south_pins clk]]
set_io_pin_constraint -region bottom:$centre_left-$centre_right -pin_names [port_names $south_centre]
set_io_pin_constraint -region top:$centre_left-$centre_right -pin_names [port_names $north_centre]
# The return bus runs in the north band, so its pins stay above the slices,
# two layers deep to find room for 288 a side.
set band_bottom [expr {$row_top + $macro_halo}]
set_io_pin_constraint -region left:$band_bottom-$die_height -pin_names [port_names $west_pins]
set_io_pin_constraint -region right:$band_bottom-$die_height -pin_names [port_names $east_pins]
place_pins -hor_layers {M4 M6} -ver_layers M5

# ============================================================================
# Checks and database
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
check_macros
check_supply_pins

save_stage 2_floorplan
report_stage 2_floorplan
