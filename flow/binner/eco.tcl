# ============================================================================
# eco.tcl  Settings of the top's repair on the routed database
# ============================================================================

# Flat timing of run 025 read hold at -5.5 ps at SS on ret_in into the
# return banks, where the top's own sign-off read no hold miss (worst
# +1.7 ps): the top kept 8 ps. With 8 ps, run 028's repair left -3.2 ps on
# its own extraction after the reroute, and sign-off read +0.03 ps, since
# the changed nets are estimated before they are routed. Run 031's slices
# are clocked later against the top's registers than run 028's, and with
# 11 ps its repair found 482 endpoints, the slices' inputs among them, and
# stopped at the 1% limit (430 buffers, RSZ-0060): the top keeps 10 ps and
# may add 3%.
set eco_hold_margin_ps 10
set eco_hold_buffer_percent 3
