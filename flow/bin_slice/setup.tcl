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

# The outline is sized from the scan netlist's cell area and the four masks.
# Placement removes ABC's buffers and adds about as many of its own, so the
# growth covers little more than the taps and spares.
set target_utilization  0.53
set placement_growth    1.01
set die_height          165.0
set core_margin         1.08
set mask_halo           2.0

set min_routing_layer   M2
set max_routing_layer   M6

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set south_pins  {clk rst_n bcast_* cfg_* scan_*}
set north_pins  {drain_*}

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
