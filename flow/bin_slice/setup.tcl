# ============================================================================
# setup.tcl  Settings of the bin_slice level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design       bin_slice
set macros       {fakeram_256x64}
set blocks       {}
set blackboxes   {}
set block_macros {}
set sdc_file     [file dirname [file dirname [file normalize [info script]]]]/sdc/bin_slice.sdc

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

# The outline is sized from the scan netlist's cell area and the four masks,
# so that the routed slice sits at the target. From the scan netlist to the
# routed layout the cell area grew by 10%: taps, spares and repair add 1.5%,
# the clock tree and the hold buffers on the shift paths the rest.
set target_utilization  0.53
set layout_growth       1.10
set die_height          165.0
set frozen_die_width    75.924
set core_margin         1.08
set mask_halo           2.0
set mask_stack_gap      0.576

set min_routing_layer   M2
set max_routing_layer   M6

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# South: clk rst_n bcast_* cfg_* scan_*; north: drain_*, between the masks.
# Their places are in pins.tcl.

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

#               width  spacing  pitch  offset
set rail_grid   {0.018 0      0.54   0}
set m5_straps   {0.12  0.072  5.4    0.300}
set m6_straps   {0.288 0.096  5.4    0.513}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placement_density  0.60
set max_fanout         24

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count  8
set sync_pattern      ""

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# One group a site: a tie, four gates and a scan flop, about 1% of the cells.
set spare_fraction  0.01
set spare_gates     {NAND2x1 NOR2x1 AO21x1 INVx2}
set spare_flop      SDFHx1
set spare_band      0.45
