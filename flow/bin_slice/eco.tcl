# ============================================================================
# eco.tcl  Settings of the slice's repair on the routed database
# ============================================================================

# Hold inside a slice reads worse in flat timing of the whole design than in
# the slice alone, since the top's tree drives the slice's clock pin with
# another edge: run 023's slice, signed off at +2.8 ps, read -4.6 ps at FF
# in flat timing (scan paths of the input queue in slices 0 and 3). The
# repair on the routed slice therefore keeps 12 ps of hold.
set eco_hold_margin_ps 12
