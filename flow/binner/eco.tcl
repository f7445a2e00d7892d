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

# Run 036's reroute of the changed nets alone stopped twice on pins without
# an access point (DRT-1231) on cells that the repair had not touched; with
# those cells' nets removed as well, the third attempt held 170 violations
# (shorts and spacing on M2 and M3 beside new buffers) through 60 passes.
# The route stage laid the same placement clean from its global routes, so
# the top's ECO removes every signal wire and routes all nets again from
# theirs.
set eco_route_from_guides 1
