.. ============================================================================
.. 037_eco_full_reroute.rst  Run 037: the top's ECO routes every net again
..                           from its global route
.. ============================================================================

==========================================================================
Run 037: the top's ECO reroutes the whole block; both levels pass sign-off
==========================================================================

Cause
=====

Run 036's ECO stage rerouted only the nets whose pins the repair changed.
Its detailed route stopped twice on pins without an access point
(DRT-1231) on cells that the repair had not touched, and the third attempt
held 170 violations through 60 passes (run 036). The route stage had laid
the same placement, less the ECO's 215 cells, without a violation from its
global routes. The top's ECO now removes every signal wire once the new
cells are placed and filled, checks that every net has a global route to
follow, and routes all nets again from those routes (commit b3ffabb,
setting ``eco_route_from_guides`` in the top's ECO settings). The slice's
ECO is unchanged.

The flat timing check also counts pins over their slew and capacitance
limits on both levels (commit cf7cb02), since the slices' timing views
carry no slew limit on their own pins. On run 035's layout, the one before
the design-wide slew limit, it reads the 296 slice-input pins over 320 ps
at SS that run 035's probe had found, and its self-test has a case with a
20 ps limit, which it fails as it must.

Run
===

Run 036's clone, moved to commit cf7cb02: ``make -o
build/bin_slice/5_4_swap.odb handoff``, which kept run 034's slice (the
slice's ECO script changed only in a setting that the slice leaves off)
and run 036's top up to its detailed route, whose inputs did not change,
and built the top's ECO, swap, final, stream and view stages at the
committed thread counts on the 15-core build machine. The picture
``runs/binner_routed.png`` is this layout's.

.. list-table:: Top, run 037 (own figures after extraction: SS setup, worse
                of SS and FF hold)
   :header-rows: 1
   :widths: 34 66

   * - Stage
     - Run 037
   * - ECO, before repair
     - setup -16.6 ps, hold -8.5 ps, no slew, load or fanout miss (as in
       run 036)
   * - ECO, repair
     - 215 cells added (57 hold buffers among them), 41 cells to a faster
       flavour, 538 nets with changed pins (as in run 036)
   * - ECO, detailed route
     - every signal wire removed (38,299 nets); 12,642 violations after
       the first pass, then 1,680, 1,094, 25, 5 and 0; 67 min of routing,
       74.5 min for the stage; 20,927 nets came out with wires other than
       before
   * - ECO, after
     - setup +0.4 ps, hold +4.3 ps, 37,735 cells, 5,815.9 um2
   * - Swap stage
     - slice clock pins at 254.9, 260.6, 239.0 and 245.4 ps (SS), 162.5,
       158.4, 137.4 and 151.0 ps (FF), nine chain buffers to SLVT; no pin
       over 310 ps at SS; setup +15.7 ps, hold +4.3 ps, SLVT 2.8%

The router reached no violation, as the route stage had, and the stage's
result passed every later check (below).

Sign-off
========

The top's first sign-off run in the clone failed only its check of
levels: ``bin_slice: no run of its own has judged this GDS``, since the
slice's sign-off had not been run in that folder; its power then counted
the slices as nothing (39.1 mW). Every other check passed: slack with
setup +15.4 ps and hold +6.0 ps, electrical, DRC, LVS, IR and routing.
The slice's sign-off was then run on the slice's GDS there, and the top's
again with ``--record``:

.. list-table:: Sign-off command, run 037
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Result
   * - bin_slice
     - ``SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, goals, faults`` (19.7 min, 6 jobs);
       setup +20.2 ps (SS), hold +4.2 ps (FF), the same figures as run 034
   * - binner
     - ``SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record`` (50.4 min, 8 jobs)

The top's figures, from its report:

- Setup +15.4 ps at SS (``u_return_pipe.bank_east[180]`` to
  ``ret_out[180]``), +107.9 ps at TT, +165.2 ps at FF; shift +4,140 ps
  at SS.
- Hold +9.9 ps at SS, +11.7 ps at TT, +6.0 ps at FF (``ret_in[249]`` into
  ``u_return_pipe.bank_west[249]``), the same in shift.
- Port registers of clk within 40.8 ps of their mean at SS (window
  47.15 ps), 32.5 ps at TT, 30.3 ps at FF; register skew 89.4 ps,
  clock slew 36.2 ps.
- IR drop 1.51% (VSS; VDD 1.48%); power at TT 158.5 mW with the four
  slices (run 034: 158.7 mW).
- Router 0 violations; DRC 0 on 194 of the die's 968 windows (the
  command's sample), 123,450 markers in 20 rules that its note says stock
  blocks break too; LVS traced to the cells' pins and the slices' LEF
  pins.
- Bench, gate-level simulation, coverage (99.85% lines, 99.83% branches),
  mutants (29 of 30, 20 of 20 control; survivor: a mask SRAM's write
  enable stuck at 1, as in runs 030, 032 and 034).

``runs/signoff.csv`` holds the top's recorded figures from this run; the
slice's rows are run 034's, which the slice's run here repeated.

Own checks
==========

Run beside the top's first sign-off run, on the same layout (``make -o
build/bin_slice/5_4_swap.odb`` with each target):

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - Check
     - Figures
     - Verdict
   * - ``make scan-sim``
     - 8 slice chains and 40 top chains shifted (331 s)
     - PASS
   * - ``make reset-sim``
     - every control output known at every clk edge after reset (96 s)
     - PASS
   * - ``make flat-timing``
     - func SS setup +15.7 ps, FF hold +7.9 ps; shift SS hold +16.7 ps,
       FF +7.9 ps; no pin over its slew or capacitance limit at SS or FF
       in either mode; no unconstrained or unannotated endpoint (754 s)
     - PASS
   * - ``make targets``
     - slice utilization 53.7%; SLVT 2.5% slice, 2.8% top; channels
       11.96 and 11.96 um; outline 2.000; clock-pin slew at most 84.9 ps
       (clk, SS); slices against the top's registers, flat: u_slice1
       +23.4 ps at SS, u_slice0 +21.8 ps at FF (window 30 ps) (608 s)
     - PASS

Run 034's two own misses are gone: flat setup was -2.9 ps there and is
+15.7 ps here, and the slices' registers, 31.1 ps after the top's at SS
there, are at most 23.4 ps after them here. The swap stage's balance by
flavour (run 035), which a rebuilt top now gets, put the slice clock pins
at 239.0 to 260.6 ps at SS, against 253.3 to 285.9 ps in run 034; the
layout also differs from run 034's from the tree stage on, so the gain is
not the swap stage's alone.

Basis
=====

This is not a ``make signoff`` from a clean checkout: the slice is run
034's (identical to run 027's), and the top's stages up to its detailed
route are run 036's, built by ``make`` in a clean clone of commit fd4163c,
whose scripts for those stages are those of this commit.

The slice's ECO stage, whose script changed in commit b3ffabb, was run
again at commit cf7cb02 from run 034's routed slice (``make
build/bin_slice/5_3_eco.odb`` in a separate clone, 25 min): its database
is byte-identical to run 034's (sha256 80dfbb66...). The top's flat
timing self-test passed on run 037's layout: its clean run passes, and the
20 ps slew limit case fails with ``pins over their slew limit``, as do the
missing-file, unlinked-slice, SPEF-gap and damaged-SDC cases.
