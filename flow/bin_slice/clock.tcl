# ============================================================================
# clock.tcl  Clock tree, repair and routing settings of the bin_slice level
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

# Margins in ps over the SDC's uncertainty. Every scan flop's SI is fed
# straight from its neighbour's QN, so each ps of hold margin costs buffers
# on most of the 4,400 shift paths: a 12 ps margin took 3,800 in the slice.
# Run 016 (margins 5 and 5): setup -15.9 ps after routing, where global
# route's estimate read -1.5 ps, and hold -0.6 ps at FF on shift paths. Slew
# is repaired with a margin, since extraction read up to 332 ps on pins that
# the estimate held under 320 ps.
set setup_margin_ps 15
set hold_margin_ps  7
set slew_margin_pct 10

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Fill takes the largest decaps first; FILLERxp5 closes the last half sites.
set filler_cells  {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

set eco_margin_ps 3
