# ============================================================================
# eco.tcl  Settings of the top's repair on the routed database
# ============================================================================

# Flat timing of run 025 read hold at -5.5 ps at SS on ret_in into the
# return banks, where the top's own sign-off read no hold miss (worst
# +1.7 ps): the top kept 8 ps. With 8 ps, run 028's repair left -3.2 ps on
# its own extraction after the reroute, and sign-off read +0.03 ps, since
# the changed nets are estimated before they are routed: the top keeps
# 11 ps.
set eco_hold_margin_ps 11
