.. ============================================================================
.. 039_clean_signoff.rst  Run 039: make signoff from a clean checkout
.. ============================================================================

=============================================
Run 039: make signoff from a clean checkout
=============================================

Cause
=====

Run 037 passed sign-off at both levels, but on a build folder that held
run 034's slice and run 036's top up to detailed routing. The design counts
as signed off only when one ``make signoff`` from a clean checkout builds
both levels to GDS and gives ``SIGNOFF PASS`` at each level with every own
check passing (run 034 was the last such run, at commit ca4a28e).

Run
===

A clean clone of commit 06ecabf in an empty folder, with the lock folder
beside it, ``make signoff`` at the committed thread counts on the 15-core
build machine, started at 14:30. Before any step that reads them, the
clone was moved to commit b5c57c4 (at 14:59 and 15:10, while the slice was
being routed): those two commits changed only the bench's SRAM models, the
specification, the README and ``runs/`` (run 038), which no build stage
reads (the stages' stamps hash the RTL, the flow scripts, the SDC and the
design files). So the slice's and the top's sign-off, the scan and reset
simulations and every later step ran at commit b5c57c4. Other runs shared
the machine during the top's build: run 038's checks until 15:20, and the
sign-off command's DRC of run 037's GDS with ``--seed 2`` from 16:01 to
17:10 (below).

.. list-table:: Steps and times
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Slice to GDS and views
     - 1 h 9 min
     - Byte-identical databases to run 034's (below)
   * - Slice sign-off, beside the top's build
     - 17.6 min
     - ``SIGNOFF PASS bin_slice: 28 passed``
   * - Top to GDS and views, hand-off
     - 3 h 2 min
     - Byte-identical databases to run 037's from the tree stage on
   * - Top sign-off, beside the own checks
     - 59.1 min
     - ``SIGNOFF PASS binner: 30 passed``
   * - Scan shift, four-state reset
     - 7.3 min, 2.1 min
     - Pass, pass
   * - Flat timing
     - 14.7 min
     - Pass: setup +15.7 ps (func, SS), hold +7.9 ps (FF)
   * - Targets
     - 12.9 min
     - Pass: slices' registers at most 23.4 ps after the top's
   * - Whole run
     - 5 h 10 min
     - 8 passed, 0 failed

Repeatability
=============

Each stage's database was compared by its SHA-256 with the build folder of
runs 034 (slice), 036 (top up to detailed routing) and 037 (top from the
ECO on):

- Slice: the netlist, floorplan, placement, tree, global and detailed
  route, ECO, swap and final databases, the netlist written for the top,
  the abstract and the SS and FF timing views are byte-identical to run
  034's. The GDS and SPEF differ in bytes; their content was not compared.
- Top: the netlist and floorplan are identical to run 036's; the placed
  database differs from it in 3 bytes, and the tree, global-route and
  detailed-route databases are identical to run 036's again. The ECO
  stage went through the same counts of violations as run 037's (12,642,
  1,680, 1,094, 25, 5, 1, 0) in 76.4 min, and its database, the swap
  stage's, the final database and the final netlist are identical to run
  037's.

So, at the committed thread counts, ``make`` repeats the top's tree stage
and every stage after it. Why run 034's tree stage differed from run
031's stays unexplained, since run 031's log does not record its thread
count.

Slice sign-off
==============

``SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, goals, faults`` (1,053 s, 6 jobs): setup +20.2 ps (SS),
hold +4.2 ps (FF), utilization 53.7%, IR drop 0.37%, power 29.9 mW, DRC 0
on the command's sample of windows, coverage 100% of lines and branches,
mutants 100% of both draws, lock 2 of 2.

More DRC windows
================

The sign-off command's DRC reads a sample of windows, and ``--seed`` draws
another. Run with ``--only drc --seed 2`` on run 037's folder (its slice is
run 034's), whose databases this run repeats byte for byte:

- slice: 36 of its 136 windows, 0 violations (21.2 min, 2 jobs);
- top: 194 of its 968 windows, 0 violations, 123,901 markers in 19 rules
  that the command's note says stock blocks break too (68.4 min, 5 jobs).

The two samples of each level may overlap; which windows they share was not
worked out. The windows outside both samples were not checked.

Top sign-off
============

``SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt,
faults`` (3,543 s, 8 jobs, beside the own checks), with the slice's own
sign-off in the same folder. Its figures equal run 037's but for power:

- setup +15.4 ps at SS, +107.9 ps at TT, +165.2 ps at FF; shift +4,140 ps
  at SS; hold +9.9 ps at SS, +11.7 ps at TT, +6.0 ps at FF;
- port registers of clk within 40.8 ps of their mean at SS (window
  47.15 ps); register skew 89.4 ps, clock slew 36.2 ps;
- IR drop 1.51%; power at TT 158.6 mW with the four slices (run 037:
  158.5 mW; the workload's activity now comes with the SRAM models that
  return an unknown word while idle);
- router 0 violations, DRC 0 on 194 of 968 windows, LVS, lock and record
  pass; coverage 99.85% of lines and 99.83% of branches; mutants 30 of 30
  (one replaced as proved equivalent) and 20 of 20 control (two replaced),
  the mask SRAM write enable stuck at 1 caught by ``test=scattered``.

Own checks
==========

The same figures as run 037's (``runs/037_eco_full_reroute.rst``): scan
shift of 8 slice and 40 top chains; every control output known after
reset; flat timing func SS setup +15.7 ps and FF hold +7.9 ps, shift SS
hold +16.7 ps, no pin over its slew or load limit; slice utilization
53.7%, SLVT 2.5% and 2.8%, channels 11.96 and 11.96 um, outline 2.000,
clock-pin slew at most 84.9 ps, slices' registers +23.4 ps (SS, u_slice1)
and +21.8 ps (FF, u_slice0) after the top's.
