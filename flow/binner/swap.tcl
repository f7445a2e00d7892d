# ============================================================================
# swap.tcl  Settings of the top's flavour swaps on the routed database
# ============================================================================

# Flat timing of run 031 put the slices' registers 25 to 31 ps after the
# top's at SS (8 to 24 ps at FF), against a 30 ps window, and run 034's
# routed layout put u_slice0's pin 33 ps later than u_slice3's: the routed
# trunk is not balanced as the placement estimate was. The swap stage gives
# each chain's buffers the fastest flavour while that brings the slice's
# registers nearer the top's (common swap.tcl). The offset brings this
# stage's figures to flat timing's. Run 034, after its swap stage: flat
# timing put u_slice0's registers 162.5 ps after its pin at SS and 104.0 at
# FF, where the slice's views give 158.3 and 98.3; the top's mean register
# arrival read 417.3 ps at SS and 255.5 at FF flat, and 417.3 and 244.3 in
# this stage's session. Offset = (flat - views) + (this stage - flat).
set block_swap_offset_ps {slow 4.2 fast -5.5}

# Slew: the cells' Liberty limit at SS; drivers of pins within the margin
# of it take the fastest flavour.
set slew_swap_limit_ps  320
set slew_swap_margin_ps 10
