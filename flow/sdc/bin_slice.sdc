# ============================================================================
# bin_slice.sdc  Slice constraints for func and shift
# ============================================================================

set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
    error "bin_slice.sdc: mode $timing_mode is neither func nor shift"
}

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# ============================================================================
# Clock
# ============================================================================

# Period by mode
set clk_period [dict get {func 943 shift 10000} $timing_mode]

create_clock -name clk -period $clk_period [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The bin-mask SRAMs have typical views only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Mode
# ============================================================================

# scan_en is 0 in func and 1 in shift: each mode then times only its own side
# of the scan muxes. In func it is held at the port, and the clock gates' test
# enables follow it. In shift it is held at the scan flip-flops' SE pins
# alone, since OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1: the gates see scan_en as a signal (its input delay is
# with the scan ports') and clock their registers. A spare flip-flop's SE is
# tied low and keeps its tie. A netlist from before scan insertion has no scan
# flip-flop and nothing to hold.
if {$timing_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set scan_flops   [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
    set scan_enables {}
    foreach pin [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"] {
        set tied 0
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set tied 1
            }
        }
        if {!$tied} {
            lappend scan_enables $pin
        }
    }
    if {[llength $scan_flops] > 0 && [llength $scan_enables] == 0} {
        error "bin_slice.sdc: no scan flip-flop's SE pin is driven for shift"
    }
    if {[llength $scan_enables] > 0} {
        # shift: the scan muxes select SI
        set_case_analysis 1 $scan_enables
    }
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load         4                                  [all_outputs]

# A view written with a driver on clk counts the driver into every arc, and
# the top, whose own tree drives the pin, would then see hold too late. The
# flow sets WRITE_VIEWS while it writes the slice's views.
if {![info exists ::env(WRITE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# Budget reference
set clk_outside [at_mean_arrival clk]

# ============================================================================
# Broadcast, reset and configuration (south edge)
# ============================================================================

set broadcast_inputs  [get_ports {rst_n bcast_valid bcast_prim bcast_close bcast_index*
                                  bcast_box* bcast_state_ok bcast_state*
                                  cfg_width* cfg_height* cfg_slice*}]
set broadcast_outputs [get_ports bcast_credit]
set broadcast_budget  [dict get {func 450 shift 5000} $timing_mode]

set_input_delay  {*}$clk_outside -max $broadcast_budget $broadcast_inputs
set_input_delay  {*}$clk_outside -min 0                 $broadcast_inputs
set_output_delay {*}$clk_outside -max $broadcast_budget $broadcast_outputs
set_output_delay {*}$clk_outside -min 0                 $broadcast_outputs

# ============================================================================
# Drain (north edge)
# ============================================================================

set drain_inputs  [get_ports drain_ready]
set drain_outputs [get_ports {drain_valid drain_last drain_tile* drain_mask*}]
set drain_budget  [dict get {func 450 shift 5000} $timing_mode]

set_input_delay  {*}$clk_outside -max $drain_budget $drain_inputs
set_input_delay  {*}$clk_outside -min 0             $drain_inputs
set_output_delay {*}$clk_outside -max $drain_budget $drain_outputs
set_output_delay {*}$clk_outside -min 0             $drain_outputs

# ============================================================================
# Scan chains (south edge)
# ============================================================================

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_budget  [dict get {func 450 shift 5000} $timing_mode]

set_input_delay  {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$clk_outside -min 0            $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$clk_outside -min 0            $scan_outputs

# In shift scan_en switches at the tester's rate, as the scan ports do.
if {$timing_mode eq "shift"} {
    set_input_delay {*}$clk_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$clk_outside -min 0            [get_ports scan_en]
}
