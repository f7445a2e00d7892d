# ============================================================================
# setup.tcl  Settings of the binner top level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design       binner
set macros       {fakeram7_64x256 fakeram7_2048x39}
set blocks       {bin_slice}
set blackboxes   {bin_slice}
set block_macros {fakeram_256x64}
set sdc_file     [file dirname [file dirname [file normalize [info script]]]]/sdc/binner.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC's delay estimate leaves out setup, uncertainty, derates and wires; at
# the full period it maps counters into long chains of OR gates.
set clock_period_ps  943
set abc_target_ps    700

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Slices stand in a row between the south and north bands; the die height
# follows from the slices' abstract and the bands, and the 2:1 outline sets
# the width.
set south_band         24.0
set north_band         26.0
set slice_channel      12.0
set min_centre_column  100.0
set centre_pin_span    110.0
set edge_margin        2.16
set core_margin        1.08
set macro_halo         2.0

# The return pipe's registers stay within this span of x (um), where run
# 025's register tree arrived within 20 ps of the port registers' mean.
set return_bank_span   {80.0 300.0}

set min_routing_layer   M2
set max_routing_layer   M7

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Centre pins share the middle 110 um of their edge (centre_pin_span).
set south_pins       {clk pclk rst_n presetn scan_*}
set south_centre     {geom_* apb_*}
set north_centre     {axi_*}
set west_pins        {ret_in*}
set east_pins        {ret_out*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

#               width  spacing  pitch  offset
set rail_grid   {0.018 0      0.54   0}
set m5_straps   {0.12  0.072  5.4    0.300}
set m6_straps   {0.288 0.096  5.4    0.513}
set m7_straps   {0.544 0.096  10.8   2.0}
set m8_straps   {1.6   0.8    10.8   4.0}
set m9_straps   {1.6   0.8    10.8   4.0}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placement_density  0.60

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 7 are the top's own; the slices' chains pass through their
# own ports in the RTL.
set scan_chain_count  8
set sync_pattern      {^(.*u_\w*sync\w*)\.(stage[12])\$}
