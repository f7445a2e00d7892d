.. ============================================================================
.. 035_swap_balance.rst  Run 035: the slices' clocks balanced by flavour on
..                        the routed top, and the slew at the slices' pins
.. ============================================================================

==================================================================
Run 035: slice clocks balanced on the routed top; slice pin slew
==================================================================

Cause
=====

Run 034 missed three items, each for want of a repair on the extracted
layout: one driver's slew at SS (place8020, 321.5 ps), and, since the
routed trunk put the slice clock pins 32.6 ps apart at SS, flat timing
(-2.9 ps) and the balance of the slices' registers against the top's
(u_slice0 31.1 ps late at SS).

Change
======

The swap stage (commit 6aea3d2) now balances each slice on the extracted
layout. It reads the top's mean register arrival at SS and FF and, for each
slice, the clock pin's arrival plus the slice's mean register arrival from
its views plus an offset that brings the stage's figures to flat timing's
(4.2 ps at SS, -5.5 ps at FF, from run 034's flat figures). It then gives
the buffers of the chain beside the pin the SLVT flavour one at a time, the
one that brings the worse corner nearest first, while the worse corner
gains more than 0.5 ps. After the setup swaps, every cell pin whose slew at
SS lies within 10 ps of the 320 ps limit gets a driver of the SLVT flavour,
unless the driver is a flop, a clock gate, a lockup latch or a cell of the
clock tree.

Run
===

The swap, final, stream and view stages of the top, run again by ``make``
on run 034's build (the ECO stage's output kept: it reads none of the
changed settings), at eight and four threads. The slice's swap stage was
run again from its ECO database in a separate folder and gave a database
byte-identical to run 034's, so the slice's files were kept.

.. code-block:: text

   swap: level mean register arrival of clk, slow 417.3, fast 244.3 ps
   swap: u_slice0, 3 chain buffers, residual slow -41.4, fast -33.0 ps
   swap: u_slice0 clock pin at slow 276.3, fast 177.3 ps     (3 buffers to SLVT)
   swap: u_slice1, 3 chain buffers, residual slow -33.0, fast -17.4 ps
   swap: u_slice1 clock pin at slow 274.1, fast 164.9 ps     (3 buffers to SLVT)
   swap: u_slice2, 3 chain buffers, residual slow -25.5, fast -8.1 ps
   swap: u_slice2 clock pin at slow 265.9, fast 155.2 ps     (3 buffers to SLVT)
   swap: u_slice3, 3 chain buffers, residual slow -8.7, fast -5.1 ps
   swap: u_slice3 clock pin at slow 256.2, fast 153.8 ps     (1 buffer to SLVT)
   swap: slew 321.5 ps at place8020/Y, driven by place8020/Y, driver to the fastest flavour
   swap: 21 cells swapped; after, setup 10.5, hold 4.4

(Residuals are positive when the slice is early; the buffer lines are
shortened.) The sign-off command then ran on this layout up to LVS: lock,
size, placement, structure, design, grid, equivalence, crossings,
parasitics, slack, corners, macros and LVS passed, and the electrical
check's slew, capacitance and fanout items all passed, its only failures
being the two pending rows of run 034's slew miss, which no longer failed.
The run was stopped there, before DRC, power, IR drop, mutants, coverage
and the record, since the finding below changed the top's constraints; its
figures are not used elsewhere.

Finding: slew at the slices' inputs
===================================

The slices' timing views carry no slew limit on their pins, so the top's
repairs and its sign-off never judged the slew at a slice input. A flat
OpenSTA session of run 035's netlists with run 034's stitched parasitics
(the flat timing check's session, with ``report_check_types -max_slew
-violators`` at SS, func; a probe, not committed) read 296 pins over the
cells' 320 ps limit, all inside the slices:

.. list-table:: Flat slew over 320 ps at SS, run 035 probe
   :header-rows: 1
   :widths: 25 25 50

   * - Slice
     - Pins over
     - Worst
   * - u_slice0
     - 157
     - 578.5 ps at hold5228/A
   * - u_slice1
     - 75
     - 521.4 ps at hold5933/A
   * - u_slice2
     - 15
     - 410.5 ps at hold5703/A
   * - u_slice3
     - 49
     - 462.9 ps at hold5784/A

Each is the slice's first cell after an input on a long broadcast net; the
top's own session read 578.1 ps at the slice pin ``u_slice0/bcast_box[24]``
(a BUFx4 driving 53 fF over 200 um to u_slice0 and u_slice1), so the
slice's own wire adds under 1 ps. The slice's sign-off times its inputs
from a BUFx2 with no wire, and flat timing counts the real slews in its
delays, so timing was judged, but the limit was not.

The top's SDC now sets the cells' limit for the whole design
(``set_max_transition 320`` on the design, commit fd4163c), which reaches
the slice pins, so that the top's repairs buffer these nets and its
sign-off judges them. That change reaches every stage of the top from the
floorplan on: run 036 rebuilds the top.

Targets check
=============

With the design-wide limit, the targets check's clock-pin slew rows now
apply to the top as well, since a limit on the design reaches the clock
pins (commit 176d058). On run 035's top they read 126.5 ps at SS and
122.4 ps at FF on clk (at ``u_slice0_clock_buffer19706/A``) and 53.7 and
26.9 ps on pclk, against 320 ps, in both modes. ``make targets-self-test``
passed on this build, with its new case: a 20 ps limit on the whole slice
design fails every slice clock-pin row, in both modes at SS and FF.

Not run
=======

Flat timing, the targets, scan shift and reset simulation were not run on
this layout, nor the sign-off command's DRC, power, IR drop, mutants,
coverage and record checks.
