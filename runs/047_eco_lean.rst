.. ============================================================================
.. 047_eco_lean.rst  Run 047: the late ECO's layout stage made leaner
.. ============================================================================

==================================================
Run 047: the late ECO's layout stage made leaner
==================================================

Cause
=====

Release 1.0's ECO slice (run 046) differs from the frozen slice in 959 of
its 25,444 instances. The change list alone is 516, so the layout stage
added 443. ``make eco-breakdown`` sorts them by cause from the frozen
netlist, the change list's netlist, the ECO's final netlist, the placement
report and the extracted layout's timing, and the classes add up exactly.
An instance counted by both netlists adds nothing, even where its kind
changed (48 frozen cells rewired by the change list were also swapped to a
faster flavour).

The additions of release 1.0's layout stage are listed by cause below.

.. list-table::
   :header-rows: 1
   :widths: 62 12

   * - Cause (release 1.0, run 046)
     - Instances
   * - Hold buffers on new scan stitches
     - 45
   * - Hold buffers on frozen scan links whose net the change list changed
     - 32
   * - Hold buffers on new functional paths
     - 0
   * - Setup, slew and fanout buffers
     - 61
   * - Port and scan-enable buffers
     - 7
   * - Flavour swaps of frozen cells, all on new or changed paths
     - 64
   * - Rewired, load taken by a hold buffer on a frozen link
     - 29
   * - Rewired, load taken by a hold buffer on a new stitch
     - 14
   * - Rewired, scan input taken by a new register
     - 3
   * - Rewired, load taken by a setup, slew or fanout buffer
     - 188
   * - Spare cells that took gates of the change list
     - 4
   * - Gates of the change list bound to those spares
     - −4
   * - Total
     - 443

Three causes stand out. Every one of the 77 hold buffers is on a scan
input, and 32 of them on frozen links that met the slice's own 9 ps margin
but not the stage's 23 ps target. The 61 setup, slew and fanout buffers
serve 34 nets, 23 of them driven by frozen cells, and buffering a frozen
net moves frozen loads behind the buffer: 188 rewired instances. And the
setup target of 20 ps swapped 115 cells, 64 of them counted by the layout
alone.

The 20 ps and 23 ps targets had no measured basis once the stage timed its
changed nets with their wire (run 045). The placement stage's own timing
of each endpoint was therefore compared with the extracted timing of the
same endpoint. The stage now writes its per-endpoint timing after repair,
and ``make eco-breakdown`` pairs it with the extraction. On the first
layout with the new steps (the fifth placement below, setup target 12 ps),
the 95th percentile of the amount by which the stage read better than the
extraction, over the endpoints within 30 ps of the worst, was 6.2 ps for
setup at SS (97 endpoints) and 5.2 ps for hold at FF (199 endpoints). The
same comparison on release 1.0's database, timed again from its placement,
gave 11.8 ps and 5.1 ps; the stage's own figures of that run were not
saved.

Fix
===

``flow/eco/place.tcl`` and its settings in ``flow/eco/bin_slice.tcl``
changed as follows (Specification, section 12.4).

- Targets: setup 7 ps at SS (the sign-off bar of 0 ps plus the 6.2 ps
  guard band), hold 15 ps at FF (the slice's 9 ps plus 6 ps), and 2 ps for
  the flavour swaps after routing (flat timing read the ECO's worst path
  1.4 ps below the slice alone in run 045). They were 20, 23 and 10 ps.
- A new scan flip-flop tries the 12 links of least added wire and takes
  the first whose two new stitches meet the hold target without a buffer,
  else the one with the best hold.
- A frozen gate whose net the new loads take over the fanout limit of 24,
  or which sits on a path under the setup target once the new cells are
  sized, drives its new loads from a copy of its own; a frozen flip-flop
  drives them through a buffer. The frozen loads keep their net, and that
  net is then kept from repair.
- Changed nets of frozen drivers that gained no load are kept from setup
  repair.
- Setup repair buffers first with flavour swaps turned off, and swaps only
  where buffering leaves a path short.

Placement trials
================

Each trial placed the committed change list (516 instances) on run 041's
frozen slice, four threads, and was judged by the count of its placed
database against the frozen netlist (``tests/eco/count_changes.py`` on a
netlist written from ``eco_place.odb``).

.. list-table::
   :header-rows: 1
   :widths: 62 14 24

   * - Stage as tried
     - Count
     - Outcome
   * - Release 1.0's stage (run 045)
     - 959
     - setup +21.3 ps, hold +23.2 ps (new paths)
   * - Targets 6 and 9 + 7 ps, swaps after buffering, stitches by hold
     - 838
     - 43 swaps, 75 repair cells; rewired rose to 484, since fewer swaps
       hid rewired cells
   * - Copies of frozen gates for new loads under the target before any
       sizing; setup target 12 ps, hold 9 + 6 ps
     - 812
     - 17 copies; buffering still moved 116 frozen loads
   * - Nets without new loads kept from setup repair; copies again after
       sizing
     - 813
     - no gain: 75 swaps took the place of buffers
   * - Copies judged through the driver's output, flip-flop buffers
     - none
     - stopped on ODB-0373: a copy's input net was dont_touch
   * - Copies only after sizing, inputs freed while connected
     - 796
     - routed (below), 35 copies, 65 swaps
   * - Copied nets kept from repair; setup target 7 ps
     - 764
     - 49 swaps, 25 loads still rewired by buffers on copied nets
   * - Copies for nets over the fanout limit, ahead of slew repair
     - 691
     - routed (below): the release's stage

Two of the trials in a row brought no gain or did not finish; the one after
them changed what the copies are judged by.

Layouts
=======

Two trials were routed in full (``make eco-slice eco-slice-views``, work
folder, commit 1823959 for the second). Both routed clean on the second
attempt, after DRT-1231 on ``u_footprint.clip_enable[0]``'s scan input in
the first, as in run 045. The swap stage swapped no cell in either.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (run 045)
     - Fifth trial
     - Last trial
   * - Instances changed (``make eco-count-layout``)
     - 959 (3.77%)
     - 796 (3.13%)
     - 691 (2.72%)
   * - Added, removed, resized, spares, rewired
     - 349, 21, 115, 1, 473
     - 301, 21, 65, 4, 405
     - 289, 21, 52, 4, 325
   * - Setup at SS, hold at FF, slice, extracted
     - +17.1 ps, +6.3 ps
     - +13.6 ps, +4.2 ps
     - +4.4 ps, +6.3 ps
   * - Flat timing of both levels, setup and hold
     - +15.7 ps, +7.9 ps
     - +13.6 ps, +5.3 ps
     - +4.4 ps, +7.9 ps

The last trial's additions are listed by cause below (``make
eco-breakdown``).

.. list-table::
   :header-rows: 1
   :widths: 62 12 12

   * - Cause
     - Release 1.0
     - Last trial
   * - Hold buffers on new scan stitches
     - 45
     - 8
   * - Hold buffers on frozen scan links whose net the change list changed
     - 32
     - 9
   * - Setup, slew and fanout buffers
     - 61
     - 23
   * - Port and scan-enable buffers
     - 7
     - 7
   * - Copies of frozen gates for new loads
     - 0
     - 35
   * - Buffers for new loads of frozen flip-flops
     - 0
     - 3
   * - Flavour swaps counted by the layout alone
     - 64
     - 47
   * - Rewired by hold buffers
     - 43
     - 12
   * - Rewired scan inputs of new stitches
     - 3
     - 15
   * - Rewired by setup, slew and fanout buffers
     - 188
     - 16
   * - Spare cells, net of the gates bound to them
     - 0
     - 0
   * - Layout beyond the change list
     - 443
     - 175

Of the 16 rewired by buffers, 7 are frozen buffers on the net that the
change list redrives from a new inverter (``_06936_``), which repair moved
behind a slew buffer. The copies' own paths have 32 to 644 ps of setup at
SS once extracted. What the copies mend is the frozen paths through their
drivers, which the new loads had slowed. A stitch that takes a link far
from its neighbours adds wire (up to 45.5 um) but no instance.

The correlation on the last trial repeats the fifth's: 5.6 ps for setup (21
endpoints) and 4.8 ps for hold (213 endpoints) at the 95th percentile. The
worst setup endpoint read +17.7 ps at placement and +4.4 ps extracted
(``u_footprint.range_rect_y_lo[29]``).

Sign-off and own checks
=======================

The last trial was signed off and checked in the work folder, on the
frozen top of run 041 with the ECO slice's views (``make eco-top`` kept it
unchanged: setup +15.7 ps, hold +7.9 ps with those views). The figures of
both ECO levels in ``runs/signoff.csv`` were written by these runs
(``signoff run --record``).

.. code-block:: text

   SIGNOFF PASS bin_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.004406 hold_slack_ns=0.004058 eco_cells=362 power_mw=29.897
   SIGNOFF FAIL binner_eco (not signed off): 27 passed; failed: power, ir, levels
     error run: macro.report: there is no file build/signoff/bin_slice_eco/report.json
   SIGNOFF PARTIAL binner_eco: 3 passed (--only power,ir,levels), power_mw=158.74

The top's first run was started while the slice's own run still held its
report folder empty, so the three checks that read the slice's report
failed. Run again alone once the slice's report was written, they passed.
The whole top was not run again in one piece here; the release run does.

``make eco-flat-timing`` passed (setup +4.4 ps in func at SS, hold +7.9 ps
at FF, no pin over its slew or load limit), and so did ``make
eco-scan-sim`` (8 slice chains of 546 and 547 and 40 top chains) and
``make eco-targets`` (slice utilization 54.0%, SLVT 2.9% and 2.8%, slice
trees +25.3 ps at SS and +23.0 ps at FF against the top's). The four-state
reset simulation and the hand-off were not run here.

DRC ran on a sample of 36 of the slice's 136 windows in the sign-off run,
and four more draws (``--only drc --seed 2`` to 5) passed too. The five
draws read 76 distinct windows (``flow/common/drc_windows.py``), none with
a violation; the other 60 were not checked by the command.

Not done
========

- The change list and the RTL are as in release 1.0 (516 instances, 2.03%
  alone), so the count cannot fall below 508 by the layout stage. No new
  RTL form was tried. The table shows no saving in the list that its
  layout cost would not outweigh.
- A fresh cell in place of a reused dead cell was not tried. The one such
  cell that needs repair (``_22830_``, NOR2x1 of 32 loads) takes three
  buffers, and a fresh cell would add the dead cell's removal.
- Of the change list's 48 inverters, 11 follow a register's output and 5
  of those feed only new gates. Taking QN into those gates would save at
  most 5 instances, at the cost of a new proof, and was not tried.
- The copies were not weighed against buffering one by one. A copy of a
  gate with two frozen loads costs the same as a buffer that moves one.
