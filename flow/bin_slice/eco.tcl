# ============================================================================
# eco.tcl  Settings of the slice's repair on the routed database
# ============================================================================

# Hold inside a slice reads about 8 ps worse in flat timing of the whole
# design than in the slice alone, since the top's tree drives the slice's
# clock pin with another edge (run 023: +2.8 ps alone, -4.6 ps flat at FF,
# on scan paths of the input queue). The repair on the routed slice keeps
# 9 ps of hold. A 12 ps margin added 510 buffers, and detailed routing then
# kept 100 violations on M2 around the input queue.
set eco_hold_margin_ps 9
