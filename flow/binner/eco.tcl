# ============================================================================
# eco.tcl  Settings of the top's repair on the routed database
# ============================================================================

# Flat timing of run 025 read hold at -5.5 ps at SS on ret_in into the
# return banks, where the top's own sign-off read no hold miss (worst
# +1.7 ps): the top keeps 8 ps.
set eco_hold_margin_ps 8
