.. ============================================================================
.. 045_eco_layout.rst  Run 045: the ECO layout of the slice closed
.. ============================================================================

==================================================
Run 045: the ECO layout of the slice closed
==================================================

Cause
=====

Run 044's committed change list routed clean, but its new paths read setup
at SS 103.4 ps short once extracted, where the placement stage had estimated
+25.4 ps. The worst path started at the queue's read pointer:

.. code-block:: text

   frozen:  u_in.read_slot[2]/QN   3 loads   2.56 fF   77.2 ps
   ECO:     u_in.read_slot[2]/QN   8 loads  17.48 fF  156.1 ps (slew 223.5 ps)

Two faults in the stage hid it.

- The stage estimated the changed nets and then read the frozen SPEF for
  the others, but ``read_spef`` drops every estimate, so the changed nets
  were timed with their pin loads alone (``_02357_``: 0.00 fF of wire after
  the SPEF, 12.79 fF estimated). The estimates of the changed nets are now
  written as SPEF, converted to the frozen SPEF's units and joined to it, and
  the stage fails if a changed net of two pins or more has no estimate.
- The change list hangs new loads on a register's own output net, which the
  frozen layout had buffered. The single scan flip-flop flavour is weak, so
  those loads slowed every frozen path from the register. A new load of a
  frozen flip-flop's output now joins the net of one of its first buffers
  where that drives nearer to it (41 loads moved).

With the estimates right, setup through the new nets read -234.4 ps before
repair. The worst paths ran through cells of the change list that drive many
loads: a dead frozen NOR2x1 of one load that the change list turned into a
gate of 32 loads (285 ps), and a new INVx1 of 19. Sizing the new cells alone
left -153.2 ps, since a frozen cell may not change size. Setup repair now
also buffers the changed nets and splits their loads, and its last pass
swaps frozen cells to a faster flavour, which keeps their footprint and
place; a frozen cell that changes size still fails the stage. A flavour
swap stage on the routed ECO's own extraction (``flow/eco/swap.tcl``)
follows routing, as in the frozen flow.

Placement attempts
==================

All on run 041's frozen slice with the committed change list (516
instances), four threads.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage as tried
     - Outcome
   * - Estimates joined, new loads moved to the nearest driver anywhere in
       a buffer tree, sizing only
     - Setup -54.6 ps at the queue's clock-gate enables after flavour
       swaps: two loads had moved behind one more buffer (57 and 99 ps)
   * - First buffers of a register only
     - Sizing left -153.2 ps, and the flavour search, one cell at a time
       with all new paths timed for each, ran over 25 min and was stopped
   * - Buffering with the frozen cells ``dont_touch``
     - Stopped: a buffer before loads refuses a ``dont_touch`` load
       (``RSZ-3006``)
   * - Buffering with the frozen cells free
     - Setup +20.2 ps, but the stage stopped on its own check, which then
       took a flavour swap for a change of size
   * - The same, flavour swaps allowed (committed, commit 60a05f9)
     - Setup +21.3 ps, hold +23.2 ps at FF on the new paths

The committed stage's placement step, estimated:

.. code-block:: text

   eco: 41 new loads moved onto frozen buffer trees
   eco: 969 changed nets, 588 of them dropped from the frozen SPEF, 782 estimated and joined to it
   eco: eco_before_repair: setup at slow, -234.4 ps through new and changed nets, -234.4 ps over all
   eco: setup repair: 115 frozen cells to a faster flavour
   eco: eco_after_repair: setup at slow, 21.3 ps through new and changed nets, 20.2 ps over all
   eco: eco_after_repair: hold at fast, 23.2 ps through new and changed nets, 6.9 ps over all

Repair added 138 cells: 18 for slew and fanout, 43 setup buffers and load
splits, 77 hold buffers.

Routing and final layout
========================

The detailed route (eight threads) stopped at the first attempt on a pin
without access (``DRT-1231``, the scan input of
``u_footprint.clip_enable[0]``), and ended clean at the second, started
again from the placed database with the wires around that cell removed:
1,089 nets to route, 1,320 rerouted, 0 violations, 0 antenna violations, in
10.5 min. The 1,320 are more than the 969 changed nets: the wires of 145
nets around the cell without access were removed for the second attempt,
and the router moves neighbouring wires where it needs their tracks. The
extracted layout needed no swap:

.. code-block:: text

   eco: before: setup 17.1 ps at SS, hold 6.3 ps at FF
   eco: after: 0 cells swapped, setup 17.1 ps at SS, hold 6.3 ps at FF

The final stage read, from its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Check
     - Corner
     - All paths
     - New and changed paths
   * - Setup
     - SS
     - +17.1 ps
     - +17.1 ps
   * - Hold
     - SS
     - +9.8 ps
     - +23.9 ps
   * - Setup
     - FF
     - +249.6 ps
     - +249.6 ps
   * - Hold
     - FF
     - +6.3 ps
     - +17.0 ps

No pin is over its slew, load or fanout limit. The comparison with the
frozen slice found no frozen cell moved or resized other than by flavour,
every pin, row and the outline unchanged, and 37,835 of the 38,614 fill and
decap cells in their frozen places (``failures 0``).
``runs/bin_slice_eco.png`` (``make eco-picture``) shows the ECO's 353 new
cells in red.

Size
====

``tests/eco/count_changes.py`` on the frozen and the ECO slice's final
netlists:

.. code-block:: text

   added                     349
   removed                    21
   resized                   115
   spare cells connected       1
   rewired                   473
   changed in total          959  (3.77% of 25444, limit 2.0%)
   count_changes: FAIL, 3.77% is not below 2.0%

The change list alone is 516 (2.03%, run 044). The layout adds 138 repair
buffers, the scan enable buffer and six input port buffers, 115 flavour
swaps of frozen cells, and the rewiring of the loads that hold buffers,
load splits and moved loads take. The sign-off command's ``eco_cells``
(added, removed and resized, without rewiring) reads 485 against the goal
of 508.

Top
===

``flow/eco/binner.tcl`` timed run 041's routed top with the ECO slice's
views, extracted: setup +15.7 ps at SS, hold +7.9 ps at FF, 20 newly read
slice pins, no slew, load or fanout violation. Nothing missed, so the top's
database stands as frozen, and its GDS is streamed with the ECO slice's.

Own checks on the ECO design
============================

``make eco-scan-sim``, ``eco-reset-sim``, ``eco-flat-timing`` and
``eco-targets`` on the ECO slice and the ECO top:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Frozen (run 041)
   * - Scan shift
     - 8 slice chains (546 flip-flops, one of 547) and 40 top chains, all
       pass
     - chains of 542 and 543
   * - Four-state reset
     - every control output known, pass
     - pass
   * - Flat timing, extracted
     - setup +15.7 ps (func, SS), hold +7.9 ps (FF), no pin over its slew
       or load limit, none unconstrained or unannotated
     - the same
   * - Slice utilization
     - 54.0%
     - 53.7%
   * - SLVT share, slice and top
     - 3.1% and 2.8%
     - 2.5% and 2.8%
   * - Slice trees against the top's, flat
     - +26.3 ps (SS), +23.7 ps (FF)
     - +23.4 and +21.8 ps

Sign-off
========

The sign-off command on the ECO slice gave ``SIGNOFF PASS`` (28 passed,
``--record``), and again with ``--release`` (29 passed, the record compared):
setup +17.1 ps, hold +5.2 ps, ``eco_cells`` 485 against the goal of 508, no
frozen cell moved, 21 removed as the configuration lists. Its first run
failed the frozen check on the removed cells, which the configuration now
names, and on the old exception for fill cells, which the check does not
count.

The ECO top's first run failed two checks. The frozen check refused to
compare the top's layout with itself, so the configuration has no
``[frozen]`` table (the database is the frozen one, byte for byte). The
levels check found no run of the slice's own, since the ECO slice's run is
not under the macro's name; the configuration now names its report.
Run again with both, the ECO top gave ``SIGNOFF PASS`` (28 passed,
``--record``): setup +15.4 ps, hold +6.0 ps, power 158.7 mW with the four
slices, as for the frozen top. The first run's record row had 39.2 mW, the
top alone, since its levels check had found no slice run to take the
slices' power from; the second run's row replaces it.

These runs were made in a work folder from commit 98c7e39 with the stage
scripts as committed, and without ``make``, whose stamps held an earlier
trial's digests. The databases' SHA-256:

.. code-block:: text

   67515e521415e74c6a02a4f132fb2ab068ffbb38ebda2b6c4e1c90931a83afea  ECO slice final.odb (= eco_route.odb)
   053e8fe850b55f0a099d9620f4a5d355237483c2b3c525110b03c3b449c7e152  ECO slice final.gds
   11f7e550b88f05ba26d8a84e7d113ce1d9213a4685a4d1c72c1731adc8303caf  ECO top final.gds

DRC ran, as in every sign-off run, on a sample of windows (36 of the
slice's 136). Three more draws of the ECO slice (``--only drc --seed 2``, 3
and 4) passed too; with the first they read 72 distinct windows
(``flow/common/drc_windows.py``), none with a violation. By the extent of
the window layouts, 352 of the 353 new cells lie inside a window that was
read; the other 64 windows were not checked by the command.
