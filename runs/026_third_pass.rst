.. ============================================================================
.. 026_third_pass.rst  Runs 026 to 030, the third pass
.. ============================================================================

===================================
Runs 026 to 030: third pass
===================================

Cause
=====

Sign-off run 025 of the top failed on 30 slew pins at SS (up to 361 ps),
on 52 port registers outside the 47 ps skew window (up to 93 ps) and on a
VSS drop of 2.61%. Flat timing of both levels failed on hold inside the
slices (-4.6 ps at FF) and at the top's return ports, and in shift it left
28 endpoints unconstrained.

IR drop
=======

The VSS drop of run 025 peaked beside the VSS bump at (50, 100) um, where
one 1.6 um source square on the M9 strap took 13.1 mA. The bump feed points
now cover each strap's whole overlap with the 16 um pad, at points one
strap width apart (commit 537235b). Run 026 is the command's ``ir`` check
alone on run 025's layout with these points:

.. list-table:: Static drop of run 025's layout
   :header-rows: 1
   :widths: 40 30 30

   * - Feed points
     - VSS
     - VDD
   * - Pad centre line (run 025), 52 and 60 points
     - 2.61%
     - 2.00%
   * - Strap overlap (run 026), 520 and 600 points
     - 1.51%
     - 1.48%

Slice
=====

Flat timing put the slice's worst hold paths, scan paths of the input
queue, about 8 ps below their figure in the slice alone (+3.35 ps alone,
-4.6 ps flat at FF), because the top's tree drives the slice's clock pin
with another edge than the slice's own constraints assume. The ECO stage
now takes a hold margin of its own from the level (commit 772bf6a).

With 12 ps the ECO added 510 buffers to run 023's routed slice, and
detailed routing stopped on a pin without an access point::

    [ERROR DRT-1231] Pin u_in.g_entry\[1\].word\[199\]$_DFF_P_/D does not have access point

The stage now captures the router's log, removes the wires of that pin's
cell and routes again (commit 03efc37). The second attempt ran 64
iterations and kept 100 violations on M2 around the input queue. With 9 ps
the ECO added 203 cells, rerouted 451 nets and routed clean. This is run
027, and its sign-off run 029 ends in ``SIGNOFF PASS``.

.. list-table:: Slice sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 024 (run 023)
     - Run 029 (run 027)
   * - Setup slack, worst
     - +20.4 ps
     - +20.2 ps
   * - Hold slack, worst
     - +2.8 ps
     - +4.2 ps (a broadcast input at FF)
   * - Hold of the input queue's scan paths at FF
     - +3.35 ps
     - +14.2 ps and more
   * - Placed cells
     - 25,249
     - 25,440
   * - Utilization
     - 53.6%
     - 53.7%
   * - Verdict
     - PASS
     - PASS

Top
===

Run 028 is the top from synthesis to GDS with the flow of commit 03efc37,
against the slice views of run 023 through detailed routing and those of
run 027 from its ECO stage on (the LEF files are identical). Three changes
came in with it (commit 772bf6a):

- The return pipe's registers are kept between x = 80 and 300 um. Run
  025's record named the west bank, but the late registers were bits of all
  three banks that the placer had put at the east end of the north band
  (x = 418 to 434 um), whose register-tree leaves came 93 ps after the port
  registers' mean at SS. The place stage moved 123 of the 864 registers onto
  the span.
- The top's slew margin at global route is 40% (was 25%).
- The ECO stage repairs slew and load on the extracted wires before
  timing, and the top keeps 8 ps of hold in it.

At the clock tree stage, the port registers' arrivals at SS (placement
parasitics) spread from 461.9 to 493.3 ps around a mean of 472.7 ps, where
run 021's east-end leaves had come 93 ps after the centre's. Global routing
ended with no overflow, setup -4.1 ps (bank_east to ret_out) and hold
-8.9 ps (scan_in into slice 0). Detailed routing took 78 min on eight
threads and ended with no violation.

The ECO found setup -9.4 ps and hold -11.3 ps, repaired five nets within
the slew margin, added 93 cells (24 of them hold buffers) and resized two.
Its detailed route stopped once on a pin without an access point::

    [ERROR DRT-1231] Pin u_state_table.written\[24\]$_SDFFE_PN0P_/SE does not have access point

and routed clean on the second attempt, after 68 min in all. Its own
extraction then read setup +5.5 ps and hold -3.2 ps at FF, on a scan path
into the east broadcast copy (``prim_id[30]`` to ``east_state[215]``);
sign-off read the same path at +0.03 ps.

Sign-off run 030 of run 028 ends in ``SIGNOFF PASS``: 29 checks passed
and five had nothing to judge. The worst port register lies 44.7 ps from
the mean at SS, inside the 47 ps window.

.. list-table:: Top sign-off figures
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 025 (run 021)
     - Run 030 (run 028)
   * - Setup slack, worst
     - +3.7 ps
     - +6.1 ps
   * - Hold slack, worst
     - +1.7 ps
     - +0.03 ps
   * - Slew over 320 ps at SS
     - 30 pins, worst 361 ps
     - none
   * - Port registers outside the 47 ps window
     - 52, worst 93 ps
     - none
   * - IR drop, VSS and VDD
     - 2.61% and 2.00%
     - 1.51% and 1.48%
   * - Placed cells
     - 37,013
     - 37,074
   * - Verdict
     - FAIL (slew, port skew, IR)
     - PASS

Own checks
==========

The scan shift simulation (every chain of both levels) and the four-state
reset simulation pass on runs 027 and 028. Flat timing and ``make targets``
fail:

- Flat timing fails only on the top's port paths: ret_in into the return
  banks (hold -17.7 ps at SS), ret_out (setup -28.4 ps at SS), geom_data
  and scan_in into slice 0's chain heads (hold at FF, down to -13.3 ps).
  The port budgets count from the register nearest the mean clock arrival,
  which in the flat design is a register inside slice 0 (355.8 ps at SS
  against 414.1 ps for the top's port registers), so they count from an
  earlier edge than in the top's sign-off. No path between the levels or
  inside a slice fails. In shift, ``scan_en`` now has an input delay and no
  endpoint is unconstrained.
- ``make targets`` finds the slices' port registers 58.8 ps ahead of the
  top's at SS and 35.1 ps at FF, against 30 ps (run 021: -27.4 ps and
  +20.2 ps). The top's register tree took ten delay buffers at its root
  against six in run 021. The cause was not traced further.

Not done: the top's clock tree was not rebuilt for the balance against the
slices, flat timing still takes its port reference from all registers, and
``make signoff`` was not run end to end from a clean checkout.
