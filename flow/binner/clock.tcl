# ============================================================================
# clock.tcl  Clock tree, repair and routing settings of the binner level
# ============================================================================
# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Buffers of the primary flavour; clusters of about 20 registers within
# 40 um keep the leaf nets short and the slew at the pins low.
set clock_root_buffer      BUFx12f
set clock_buffer_sizes     {BUFx4 BUFx6f BUFx8 BUFx12f}
set clock_cluster_size     20
set clock_cluster_diameter 40
set sram_clock_pin         clk
set sram_clock_buffer      BUFx4

# The slices' clock pins: a chain of these buffers beside each brings the
# slice's registers to the top's mean (cts.tcl). From the placement estimate
# to extraction, run 028's slice pins fell 6.5 to 17.7 ps less than the top's
# registers at both corners, so the chains aim 12 ps early.
set block_clock            clk
set block_clock_pin        clk
set block_clock_buffer     BUFx4
set block_balance_offset_ps {slow 12 fast 12}
set block_balance_rounds   8

# Margins in ps over the SDC's uncertainty. Every scan flop's SI is fed
# straight from its neighbour's QN, so each ps of hold margin costs buffers
# on most of the 4,400 shift paths: a 12 ps margin took 3,800 in the slice.
# Run 017 (margins 5 and 5): hold -5.0 ps at SS on ret_in into the west
# return bank, setup -1.7 ps, and 201 pins over the 320 ps slew limit at SS
# (up to 464 ps) on nets that the global-route estimate held under it.
# Run 025 (slew margin 25%): 30 pins of the broadcast state bus's long
# south-band nets up to 361 ps; the margin is now 40%, and the repair on the
# routed database takes the rest.
set setup_margin_ps 10
set hold_margin_ps  10
set slew_margin_pct 40

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Fill takes the largest decaps first; FILLERxp5 closes the last half sites.
set filler_cells  {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

set eco_margin_ps 3
