.. ============================================================================
.. 019_second_pass.rst  Runs 019 to 025 and the routed ECO
.. ============================================================================

===================================
Runs 019 to 025: second pass
===================================

Cause
=====

Sign-off runs 016 and 017 left the slice short of setup by 15.9 ps and of
hold by 0.6 ps, with eight pins over the slew limit, and the top routed to
slice pins that had moved. Gate-level simulation failed at both levels on
assertions that fired before reset.

Changes
=======

The slice's pins are placed from ``flow/bin_slice/pins.tcl`` in the
floorplan and its outline is frozen at 75.924 x 165 um (commit 211ecd1).
The repair margins became 15 ps for setup, 7 ps for hold and 10% for slew,
scan outputs got port buffers, and the assertions wait for the reset. Run
019 is the slice built with these.

Run 019's sign-off passed setup (+10.5 ps) and hold (+1.5 ps), gate-level
simulation and the mutants, and failed on slew alone: 21 pins at SS (up to
329 ps) and 31 at FF (up to 364 ps), all loads of two buffered enable nets
with about 100 loads each (``drain_ready`` into the drain's entry masks).
Run 020 adds a fanout limit of 24 to the slice's flow (commit 0daf85a).
Its slew passed, but hold missed by 7.8 ps at FF into a mask SRAM's write
enable, and nine register clock pins read 82.5 ps at TT against 60 ps.

The ECO stage of run 013 broke the routed wires: it extracted the database
in the session that later routed it, and extraction rewrites every wire.
The stage now extracts in a session of its own, reads the SPEF back,
repairs without rebuffering, keeps unchanged cells locked and reroutes only
the nets whose pins changed. On run 020 it added 71 hold buffers, rerouted
178 nets and ended with no routing violation, in 20 min on eight threads.
Sign-off run 022 then passed setup (+22.0 ps) and hold (+2.9 ps), and
failed only on the nine clock pins.

Those pins share a leaf with a mask SRAM, whose clock pin loads 25 fF. From
commit ed19363 on, each mask SRAM's clock pin gets a buffer of its own after
the tree (``sram_clock_buffer``), which is run 023. Its ECO stage added 12 hold
buffers and rerouted 47 nets. Its first sign-off run still listed the
clock-pin rows of run 022 in the pending list, which the command flags once
nothing fails under them. With those rows removed, run 024 ended in
``SIGNOFF PASS``: 28 checks passed and six had nothing to judge.

Run 024 also carries the bench's new directed cases (commit 7bf804e), with
which the slice's mutants are caught 30 of 30 and 19 of 20 in control logic.
The one survivor, engine 1's cache load on a read's completion stuck off,
changes which tile the cache holds and so some cycle counts, which the
specification leaves open, and no mask.

Results
=======

The figures of the sign-off runs are listed in the table below.

.. list-table:: Slice sign-off figures
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 019
     - Run 022 (run 020 after ECO)
     - Run 024 (run 023)
   * - Setup slack, worst
     - +10.5 ps
     - +22.0 ps
     - +20.4 ps
   * - Hold slack, worst
     - +1.5 ps
     - +2.9 ps
     - +2.8 ps
   * - Slew over 320 ps
     - 21 pins SS, 31 FF
     - none
     - none
   * - Clock-pin slew, worst
     - under 60 ps
     - 82.5 ps at TT, 9 pins
     - 36.4 ps
   * - Placed cells
     - 24,526
     - 24,718
     - 25,249
   * - Verdict
     - FAIL (slew)
     - FAIL (clock-pin slew)
     - PASS

The ECO figures come from the stage's own reports (``5_3_eco_before`` and
``5_3_eco``) with the SPEF read back. An earlier copy of run 014 repaired
from -15.9 to +6.5 ps setup and from -0.8 to +2.7 ps hold with 47 buffers
and three resized cells. The ECO stage times only the func mode. Its
detailed route still visits the whole block on its first two passes, so it
costs about half a full route.

Run 013's hold figure of -11.3 ps was read from extract_parasitics with two
corners loaded, which gives wrong slacks on this flow. The SPEF read back
gives -0.8 ps for the same database.

Top
===

Run 021 is the top from floorplan to GDS with the flow of commit 0daf85a
(scan port 7 on ``pclk``, channels stepped down to the track pitch, the
state and tail tables' clock pins buffered, margins of 10 ps for setup and
hold and 25% for slew). It read the slice views of run 020 through
detailed routing and those of run 023 from its ECO stage on. The LEF of
both is identical, so the routing holds. Detailed routing took 78 min on
eight threads. The ECO stage found setup -11.5 ps and hold -9.2 ps, added
41 cells, resized 4, rerouted 132 nets and ended with no violation, in
61 min.

Sign-off run 025 passed 26 checks, among them slack (setup +3.7 ps, hold
+1.7 ps), DRC, LVS, routing, crossings, gate-level simulation, the slice's
macro views and levels, which run 017 had failed. It failed on three:

.. list-table:: Top sign-off misses, run 025
   :header-rows: 1
   :widths: 25 35 40

   * - Check
     - Figure
     - Cause
   * - electrical, slew at SS
     - 30 pins, worst 361 ps (limit 320)
     - input buffers of the broadcast state bus driving the south band
   * - clocks, port skew
     - 52 of 908 registers, worst 93 ps at SS (window 47 ps)
     - the west return bank, farthest from the clock entry
   * - ir, VSS
     - 2.61% (limit 2.5%)
     - not traced; the top's power reads 158 mW against 38.2 mW in run 017,
       with the same grid and bumps

Run 017 had failed on 201 slew pins (464 ps), 441 LVS opens, the slice's
LEF, hold -5.0 ps, clock-pin slew, a scan-chain crossing and gate-level
simulation. The own ``make targets`` passes (channels 11.96 um, slice trees
-27.4 ps at SS and +20.2 ps at FF against the top's), and the scan shift
and four-state reset simulations pass on runs 021 and 023.

Not done: the top was not rebuilt against run 023's views from its
floorplan, ``make handoff`` and ``make signoff`` were not run end to end,
and no second top run tried the fixes for the three misses.
