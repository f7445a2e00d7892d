.. ============================================================================
.. 036_slice_pin_slew.rst  Run 036: the top rebuilt with a slew limit on the
..                         whole design; the ECO's reroute did not close
.. ============================================================================

=====================================================================
Run 036: top with the design-wide slew limit; ECO reroute not closed
=====================================================================

Cause
=====

Run 035's flat probe found 296 pins inside the slices over the cells'
320 ps slew limit at SS, each the first cell after a slice input on a long
broadcast net. The slices' views carry no limit on their pins, so neither
the top's repairs nor its sign-off judged them. The top's SDC now sets the
limit on the whole design (commit fd4163c), which reaches every stage of
the top from the floorplan on.

Run
===

``make handoff`` in a clean clone of commit fd4163c (later commits change
only documents and the targets script), with run 034's slice build copied
in: the slice's swap stage, whose script changed, gives a database
byte-identical to run 034's (run 035), so ``make`` was told to keep it
(``-o build/bin_slice/5_4_swap.odb``) and built only the top, at the
committed thread counts, on the 15-core build machine.

.. list-table:: Top, run 036 against run 034 (own figures: placement
                estimate, then global route, SS setup, worse of SS and FF
                hold)
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - Run 034
     - Run 036
   * - Placement, slew repair
     - 1,047 slew misses found first
     - 1,303 slew misses found first
   * - Placement
     -
     - setup +12.3 ps, hold +33.8 ps, 32,617 cells, 5,212.2 um2
   * - Tree
     - setup +9.8 ps, hold -13.3 ps; 3 chain buffers at each slice
     - setup +10.7 ps, hold +4.2 ps, 36,883 cells; 2, 2, 2 and 3 chain
       buffers
   * - Global route
     - setup +1.4 ps, hold +4.7 ps, 36,518 cells, 5,727 um2
     - setup -5.6 ps, hold -0.3 ps, 37,520 cells, 5,800.3 um2, no
       overflow
   * - Detailed route
     - 0 violations, 72.5 min
     - 0 violations, 74.6 min
   * - ECO, before repair (own extraction)
     - setup -8.0 ps, hold -11.1 ps, 1 slew, load or fanout miss
     - setup -16.6 ps, hold -8.5 ps, no slew, load or fanout miss
   * - ECO, repair
     - 328 hold buffers, 1 slew buffer, 2 cells to a faster flavour
     - 215 cells added (57 hold buffers among them), 41 cells to a
       faster flavour, 538 nets with changed pins
   * - ECO, detailed route
     - 0 violations, 54 min
     - stopped with 170 violations after 131 min

The design-wide limit did what it was meant to: the ECO stage read no slew
miss on the extracted layout. But the ECO's detailed route stopped twice on
a pin without an access point (DRT-1231: ``u_state_table.use_count[57]``'s
SE, then ``u_broadcast.west_state[28]``'s SI), and each time the stage
removed the wires of that cell's nets (a clock leaf net among them) and
routed again. The third attempt ran its 64 passes and left 170 violations:
84 metal spacing, 59 shorts and 27 end-of-line keep-outs, all on M2 and
M3 between x = 178 and 298 um, most of them in the centre column's south
end (x = 200 to 240 um, y = 0 to 60 um), where the broadcast logic and its
new buffers sit. The stage stops there by design (``eco: detailed routing
left 170 violations or open nets``), so the swap, final and view stages,
the sign-off command and the own checks did not run.

Cause, as far as read
=====================

The cause is not settled; the congestion map and the layout picture of the
failed ECO were not read, since the stage saves no database when it stops.
What was read:

- Before the ECO, the routed layout is no more crowded where the
  violations lie than run 034's: in the window x = 200 to 240 um,
  y = 0 to 60 um, run 036's routed database has 7,373 cells, 2,669 of them
  buffers, at 42.4% cell area, against run 034's 7,437, 2,683 and 43.0%
  (an own count of standard cells by their centres, taps, fill and decap
  left out). Over the whole top, run 036 has 37,520 cells against 36,518.
- Of the 170 violations in the ECO's report, 62 touch a supply net (VSS
  36, VDD 26), 50 a net that the ECO created (names from net14000 on), and
  a few the clock nets ``pclk``, ``clknet_0_pclk``,
  ``u_broadcast.east_data_clk`` and the west data copy's gated clock.
- Run 034's ECO routed in one attempt; run 036's needed three, and before
  each of the last two it removed the wires of every net of a cell, a clock
  leaf net among them (``clknet_leaf_288_clk_regs``, and the leaf net of
  ``u_broadcast.u_gate_west_data``), which the router then had to route
  again among the ECO's new cells.

So the placement is not the evident cause; the restarts, with whole clock
nets rerouted next to the ECO's cells, are the first suspect.

Not run
=======

The swap, final, stream and view stages of run 036, the sign-off command,
scan shift, reset simulation, flat timing and the targets. ``make signoff``
at the commits that carry the design-wide slew limit stops at the top's
ECO stage as long as this repeats.
