# ============================================================================
# binner.sdc  Top-level constraints for func and shift
# ============================================================================

set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
    error "binner.sdc: mode $timing_mode is neither func nor shift"
}

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================

# Periods by mode
set clk_period  [dict get {func 943   shift 10000} $timing_mode]
set pclk_period [dict get {func 10000 shift 10000} $timing_mode]

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The state and tail tables have typical views only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_2048x39}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_2048x39}]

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
        error "binner.sdc: no scan flip-flop's SE pin is driven for shift"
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

# A view written with a driver on a clock port counts the driver into every
# arc: the chip would then read the inputs' setup too late, the outputs'
# minimum delay and the insertion delay too long. The flow sets WRITE_VIEWS
# while it writes the top's views.
if {![info exists ::env(WRITE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}

# Slew: the cells' own limit (320 ps at SS), set for the whole design so that
# it reaches the slices' pins too, where their timing views carry no limit.
# Without it, flat timing of run 034 read 296 pins inside the slices over
# 320 ps at SS, up to 578.5 ps: each the first cell after a slice input on a
# long broadcast net, which neither level's repair or sign-off had judged.
set_max_transition 320 [current_design]

# Budget references
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ============================================================================
# Geometry stream (clk, south edge)
# ============================================================================

set geometry_inputs  [get_ports {geom_valid geom_kind* geom_data*}]
set geometry_outputs [get_ports geom_ready]
set geometry_budget  [dict get {func 380 shift 5000} $timing_mode]

set_input_delay  {*}$clk_outside -max $geometry_budget $geometry_inputs
set_input_delay  {*}$clk_outside -min 0                $geometry_inputs
set_output_delay {*}$clk_outside -max $geometry_budget $geometry_outputs
set_output_delay {*}$clk_outside -min 0                $geometry_outputs

# ============================================================================
# AXI4 write port (clk, north edge)
# ============================================================================

set axi_inputs  [get_ports {axi_awready axi_wready axi_bid axi_bresp* axi_bvalid}]
set axi_outputs [get_ports {axi_awid axi_awaddr* axi_awlen* axi_awsize* axi_awburst*
                            axi_awcache* axi_awprot* axi_awvalid
                            axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready}]
set axi_budget  [dict get {func 470 shift 5000} $timing_mode]

set_input_delay  {*}$clk_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$clk_outside -min 0           $axi_inputs
set_output_delay {*}$clk_outside -max $axi_budget $axi_outputs
set_output_delay {*}$clk_outside -min 0           $axi_outputs

# ============================================================================
# Return bus (clk, in on the west edge, out on the east)
# ============================================================================

set return_inputs  [get_ports ret_in*]
set return_outputs [get_ports ret_out*]
set return_budget  [dict get {func 425 shift 5000} $timing_mode]

set_input_delay  {*}$clk_outside -max $return_budget $return_inputs
set_input_delay  {*}$clk_outside -min 0              $return_inputs
set_output_delay {*}$clk_outside -max $return_budget $return_outputs
set_output_delay {*}$clk_outside -min 0              $return_outputs

# ============================================================================
# APB port (pclk, south edge)
# ============================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_budget  5000

set_input_delay  {*}$pclk_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$pclk_outside -min 0           $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0           $apb_outputs

# ============================================================================
# Scan chains
# ============================================================================

# Each chain's ports are timed on the clock of its registers. The top's pclk
# registers form one chain on scan port 7 (the top's placement stage stops if
# they would need more); every other chain, the slices' included, is on clk.
# In func the tester holds the ports still; half of each clock's period keeps
# them timed.
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set bit 0} {$bit < 40} {incr bit} {
  if {$bit != 7} {
    lappend clk_scan_inputs  "scan_in\[$bit\]"
    lappend clk_scan_outputs "scan_out\[$bit\]"
  }
}
set scan_budget      [expr {$clk_period / 2.0}]
set pclk_scan_budget [expr {$pclk_period / 2.0}]

set_input_delay  {*}$clk_outside  -max $scan_budget      [get_ports $clk_scan_inputs]
set_input_delay  {*}$clk_outside  -min 0                 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside  -max $scan_budget      [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside  -min 0                 [get_ports $clk_scan_outputs]
set_input_delay  {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$pclk_outside -min 0                 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0                 [get_ports {scan_out[7]}]

# In shift scan_en switches at the tester's rate, as the scan ports do.
if {$timing_mode eq "shift"} {
    set_input_delay {*}$clk_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$clk_outside -min 0            [get_ports scan_en]
}

# ============================================================================
# Exceptions
# ============================================================================

# Resets
# rst_n and presetn are asynchronous at the pins and feed only their two-stage
# synchronizers, so each is bounded by one period of its own clock. The zero
# input delay only ties each to its clock for the bound; the hold check is cut
# because the synchronizer takes the level whenever it settles.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency $clk_period  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Register crossing
# Request and acknowledge pass two-stage synchronizers, and the held address,
# data and read data are sampled only after them. Each direction is bounded by
# one period of the capturing clock instead of being timed, and has no hold check.
set_max_delay  -ignore_clock_latency $clk_period  -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay  -ignore_clock_latency $pclk_period -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold                              -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold                              -from [get_clocks clk]  -to [get_clocks pclk]
