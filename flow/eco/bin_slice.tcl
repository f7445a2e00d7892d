# ============================================================================
# bin_slice.tcl  Settings of the slice's layout ECO
# ============================================================================

# Repair targets, derived in the specification (late ECO, layout stage)
set eco_setup_margin_ps     7
set eco_hold_estimate_ps    6
set eco_swap_margin_ps      2
set eco_hold_buffer_percent 1

# Spare groups stand about 7 um apart over the tile test; a new gate takes
# a spare of its cell within this reach of the place that its nets ask for.
set spare_reach_um          10.0

# Links tried for each new scan register, least added wire first
set stitch_candidates       12
