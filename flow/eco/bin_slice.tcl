# ============================================================================
# bin_slice.tcl  Settings of the slice's layout ECO
# ============================================================================

# The slice signed off at +20 ps of setup at SS, and new paths are sized to
# keep as much. Hold takes eco_hold_margin_ps of flow/bin_slice/eco.tcl,
# which allows for the top's clock edge at the slice's pin.
set eco_setup_margin_ps     20
set eco_hold_buffer_percent 1

# The repair sees changed nets as Steiner estimates at the platform's
# average RC, and these read hold at FF better than the extraction after
# routing, most on the long nets from new port buffers: 8 ps with an
# allowance of 8 on the test change list (+9.1 against +1.4 ps), 13 ps with
# that allowance in (+17.3 against +4.3). Hold is repaired with this much
# more than the level's margin.
set eco_hold_estimate_ps    14

# Spare groups stand about 7 um apart over the tile test; a new gate takes
# a spare of its cell within this reach of the place that its nets ask for.
set spare_reach_um          10.0
