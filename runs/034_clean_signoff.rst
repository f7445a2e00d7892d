.. ============================================================================
.. 034_clean_signoff.rst  Run 034: make signoff from a clean checkout
.. ============================================================================

=============================================
Run 034: make signoff from a clean checkout
=============================================

Cause
=====

Runs 027 to 033 signed off both levels, but the top had been built stage by
stage from run 028's placement, and the sign-off runs and own checks had
been started one at a time. The design counts as signed off only when one
``make signoff`` from a clean checkout builds both levels to GDS and gives
``SIGNOFF PASS`` at each level with every own check passing.

Change
======

``make signoff`` now runs ``tests/signoff.sh``, which builds the levels
itself (commit ca4a28e). The slice goes to GDS and views first; the slice's
sign-off (6 cores) then runs beside the top's build and hand-off, and the
top's sign-off (8 cores) beside the own checks. Before, the script ran
everything in series after ``make handoff``.

Run
===

A clean clone of commit ca4a28e in an empty folder, ``make signoff`` at the
committed thread counts (four threads, eight for the top's tree, routing,
ECO and swap stages), on the 15-core build machine. The lock folder was not
beside the clone while the slice's sign-off ran, so its lock check read N/A;
``signoff run signoff/bin_slice.toml --only lock`` passed on the same clone
afterwards, and the lock folder was in place for the top's sign-off.

.. list-table:: Steps and times
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Slice to GDS and views
     - 1 h 17 min
     - Identical to run 027
   * - Slice sign-off, beside the top's build
     - 21 min
     - ``SIGNOFF PASS bin_slice: 27 passed``
   * - Top to GDS and views, hand-off
     - 2 h 37 min
     - Final setup +10.5 ps, hold +4.4 ps (own extraction)
   * - Top sign-off, beside the own checks
     - 54 min
     - ``SIGNOFF FAIL binner: 29 passed; failed: electrical``
   * - Scan shift, four-state reset
     - 6 min, 2 min
     - Pass, pass
   * - Flat timing
     - 13 min
     - Fail: setup -2.9 ps at SS
   * - Targets
     - 9 min
     - Fail: u_slice0's registers 31.1 ps after the top's at SS
   * - Whole run
     - 4 h 47 min
     - 5 passed, 3 failed

Slice
=====

The slice's netlist, LEF, DEF, Liberty views at SS, FF and TT and its mean
register arrival files are byte-identical to run 027's. Its SPEF differs
only in the date line, and its GDS only in the dates of its library and
structure records. The ECO stage of the current flow found the same 195
hold endpoints and inserted the same 58 buffers, and the swap stage swapped
no cell (setup +20.2 ps, hold +6.9 ps before and after), so the flow's
changes since run 027 leave the slice as it was.

Top
===

Synthesis, floorplan and placement are identical to run 028's, and the
tree stage put the same three BUFx4 beside each slice clock pin. The
detailed placement after the tree then mirrored one instance more than in
run 031 (15,550 against 15,549; HPWL 466,293.8 against 466,293.7 um), and
from there the layout differs from run 031. Run 031's tree stage ran from
the same scripts and inputs, but its log does not record its thread count,
so whether the step repeats at a fixed thread count is not settled.

.. list-table:: Top, run 034 against run 031 (own extraction, SS setup, worse
                of SS and FF hold)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 031
     - Run 034
   * - Global route
     - setup -13.4 ps, hold +2.7 ps
     - setup +1.4 ps, hold +4.7 ps
   * - Detailed route
     - 0 violations, 73 min
     - 0 violations, 72.5 min
   * - ECO, before repair
     - setup -40.1 ps, hold -17.6 ps
     - setup -8.0 ps, hold -11.1 ps
   * - ECO, repair
     - 319 hold buffers
     - 328 hold buffers, 1 slew buffer, 2 cells to a faster flavour
   * - ECO, after reroute
     - setup -9.3 ps, hold +3.8 ps
     - setup +3.5 ps, hold +4.4 ps (731 nets rerouted, 0 violations)
   * - Swap stage
     - 24 cells, setup +10.1 ps
     - 18 cells, setup +10.5 ps
   * - Final
     - 36,845 cells, 5,751.3 um2, SLVT 2.8%
     - 36,847 cells, 5,750.8 um2, SLVT 2.8%

The swap stage's two SLVT buffers beside each slice clock pin took 10.1 to
10.3 ps off each pin's arrival at SS and 3.1 to 3.4 ps at FF, as in run 031.

Top sign-off
============

Every check but one passes: setup +9.6 ps and hold +8.3 ps, port skew
36.1 ps (window 47 ps), IR drop 1.51% (VSS) and 1.48% (VDD), 158.7 mW,
mutants 29 of 30 and 20 of 20, coverage 99.85% of lines and 99.83% of
branches, DRC and LVS. The record check found every figure within its
tolerance of run 032's. The one failure is a slew:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 165 s
           fail slew/func/SS: 1 pins over; worst place8020/Y 0.3215 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place8020/Y 0.3215 ns (at most 0.32)

place8020 is a BUFx2 of the placement stage that drives ``cfg_width[6]``
along the south band to a slice pin. Run 031 had the same buffer, within
the limit. The ECO stage repairs slew on its estimate before the reroute
(it found five slew misses and added one buffer), and the swap stage, which
works on the extracted layout, repairs setup only.

Own checks
==========

Scan shift through all 8 slice chains and 40 top chains and the four-state
reset simulation pass.
Flat timing misses setup at SS by 2.9 ps:

.. code-block:: text

   mode   corner setup WNS  setup TNS   fail  hold WNS   hold TNS   fail   uncons  unannot  verdict
   func   slow        -2.9      -13.0      7      14.6        0.0      0        0        0  FAIL
   func   fast       145.2        0.0      0       8.3        0.0      0        0        0  PASS
   shift  slow      2585.7        0.0      0      14.6        0.0      0        0        0  PASS
   shift  fast      3619.7        0.0      0       8.3        0.0      0        0        0  PASS

All seven paths run from ``axi_awready`` into the AXI issue's address
registers, whose own sign-off slack is +9.6 ps. The input budget counts from
the register nearest the mean of all registers, which in the flat design is
a register in u_slice2 (clock at 462.0 ps at SS), later than the top's
registers, so the budget's edge is about 12 ps later than in the top's own
timing.

The balance of the slices' registers against the top's misses at SS:

.. list-table:: Mean register clock arrival, flat, SS (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Mean
     - Against the top
     - Slice clock pin
   * - top
     - 417.3
     -
     -
   * - u_slice0
     - 448.4
     - +31.1
     - 285.9
   * - u_slice1
     - 440.2
     - +22.9
     - 277.6
   * - u_slice2
     - 432.7
     - +15.4
     - 270.2
   * - u_slice3
     - 415.8
     - -1.5
     - 253.3

The tree stage's estimate was the same as run 031's, within 7.3 ps of the
aim at every slice, but the routed slice pins spread over 32.6 ps against
5.9 ps in run 031 (269.4 to 275.3 ps). Routing and the ECO's reroute move
the trunk's wires, and nothing balances the slice pins on the extracted
layout.

Probe
=====

On a scratch copy of run 034's build, the swap stage and the final stage
were run again with all three chain buffers at each slice pin in SLVT
(``block_clock_swaps`` 3 against 2), and the flat timing and targets
scripts after them. Nothing of it is committed. The sign-off command's
electrical check on this copy still failed on place8020, unchanged.

.. list-table:: Swap stage with three SLVT chain buffers
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 034
     - Probe
   * - Slice pins at SS (ps)
     - 285.9, 277.6, 270.2, 253.3
     - 276.3, 274.1, 265.9, 245.9
   * - Flat timing, setup at SS
     - -2.9 ps
     - +1.8 ps
   * - Latest slice against the top, flat, SS
     - +31.1 ps (u_slice0)
     - +21.5 ps (u_slice0)
   * - Latest slice against the top, flat, FF
     - +29.6 ps (u_slice0)
     - +25.8 ps (u_slice0)

On the same copy, place8020 was then given the SLVT flavour by
``swapMaster`` and the sign-off command's electrical check run alone: it
passed, with the worst slew at SS now 300.0 ps on another pin.

The probe shows the direction but leaves little margin: with flavours
alone, u_slice0's pin cannot come earlier than 276.3 ps, while the top's
mean asks for about 255 ps (the flat slice mean is the pin arrival plus
162.5 ps at SS at every slice). The fix that follows balances each slice
pin on the routed layout, with chain buffers and flavours, aimed at the
top's mean register arrival, and adds slew repair by flavour to the swap
stage.

Not run
=======

The slice's sign-off ran without the lock folder beside the clone (lock
N/A); the lock check passed on its own afterwards. The probe's layout was
not signed off.
