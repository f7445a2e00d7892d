.. ============================================================================
.. 050_release.rst  Run 050: release 1.2, both designs with the mended constraints
.. ============================================================================

==================================================
Run 050: release 1.2
==================================================

Run
===

``make signoff`` on a clean clone of commit fcc3aa4, whose SDCs carry both
mends of run 049 (the clock ports' driving cell only while views are not
written; in ``shift`` the case at the scan flip-flops' SE pins and
``scan_en`` timed as an input), with the project's locked limits beside it,
on the build machine (15 cores). It built the frozen design and the late
ECO's to GDS with their views, ran the sign-off command on all four
configurations (the ECO's with ``--release``), the project's own checks on
both designs, the breakdown of the ECO slice's changes and the hand-off.

First attempt
=============

The first attempt started at 07:57 UTC, while other runs of this machine
(run 049's timing probes) were still going. The frozen slice was built in
54.2 min and gave ``SIGNOFF PASS`` (30 checks). The top's detailed route
was killed by the system for want of memory 31 min in, at 23.7 GB of its
own beside the other runs (``Killed`` in ``build/signoff_logs/build_top.log``),
so the top and every step after it did not run. The ECO slice was built
(74.4 min) and its sign-off failed only the record check: ``exceptions: 2,
recorded as 1``, since that commit's record still held release 1.1's count.
Commit 7b5fe83 renewed that record from run 049.

Second attempt
==============

The clone was moved by ``git pull --ff-only`` to commit c6c495e (top's
record renewed) and ``make signoff`` started again in the same folder at
10:53. At 11:15, while the top was
being built, the clone was moved to commit d3fa31b (the ECO top's record
renewed). The commits from fcc3aa4 to d3fa31b change ``README.rst``,
``runs/049_constraints.rst``, ``runs/table.rst`` and ``runs/signoff.csv``
only, so no build input changed; each sign-off step read the records of
d3fa31b. ``make`` found the frozen slice and the ECO slice up to date from
the first attempt and built the top again from its detailed route
(``flow/common/route.tcl`` onwards).

All 18 steps passed, from 10:53 to 13:27 (2 h 34 min):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Step
     - Start
     - Time
     - Result
   * - Frozen slice to GDS and views
     - 07:57
     - 54.2 min
     - passed in the first attempt, up to date in the second
   * - Frozen slice, sign-off
     - 10:53
     - 17.2 min
     - ``SIGNOFF PASS``, 30 checks
   * - ECO slice and its views
     - 09:12
     - 74.4 min
     - passed in the first attempt, up to date in the second
   * - Frozen top, from detailed route to GDS and views
     - 10:53
     - 87.9 min
     - passed
   * - Frozen top, sign-off
     - 12:21
     - 35.3 min
     - ``SIGNOFF PASS``, 31 checks
   * - ECO slice, sign-off with ``--release``
     - 12:21
     - 14.1 min
     - ``SIGNOFF PASS``, 30 checks
   * - ECO top and its views
     - 12:21
     - 3.7 min
     - passed; nothing missed, the frozen top kept
   * - Scan shift, reset, flat timing, targets (frozen)
     - 12:24
     - 25.7 min
     - all passed
   * - ECO top, sign-off with ``--release``
     - 12:56
     - 30.2 min
     - ``SIGNOFF PASS``, 31 checks
   * - Scan shift, reset, flat timing, targets (ECO)
     - 12:56
     - 20.8 min
     - all passed
   * - Breakdown of the ECO slice's changes
     - 13:17
     - 1.0 min
     - passed, 175 beyond the change list, remainder 0
   * - Hand-off of both designs
     - 13:26
     - 0.9 min
     - 39 files, every one as its manifest gives

The verdicts, from the second attempt's log:

.. code-block:: text

   SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bin_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS binner_eco: 31 passed; not applicable: antenna, rebuilt, faults
   handoff: PASS, 39 files of both designs match build/handoff/MANIFEST.sha256
   18 passed, 0 failed

Databases
=========

Every database came out byte for byte as in runs 048 and 049:

.. code-block:: text

   80dfbb66ff1473b5ea8d78911bd5a9054a0539f498e2d316be27c453bf5fefc4  bin_slice/final.odb
   8edbaf08d0bdecab2bce1c029110de630f562bb6af5201ed86d742340f3b32e6  bin_slice/5_route.odb
   f9a9178e82548bda94e71e5d8fa2d91266de4d97efbf01ca8d8005cafa31cd6c  binner/final.odb
   59c9631be767fe6c605274cf07401b2990d5a959524e8a0ac70c822fde3643e1  binner/5_route.odb
   05223e6d38b4840e5650efea3462806162fde705dcc605c99978a085d50145ce  eco/bin_slice/final.odb
   05223e6d38b4840e5650efea3462806162fde705dcc605c99978a085d50145ce  eco/bin_slice/eco_route.odb
   94d7ee80ece5fea5fb2f4f4b927720fdcf357a31ee1ca7e94691086574ebc737  eco/bin_slice/eco_place.odb
   76739deca533f94192787222b2d9c056e94534e602b13d61302175fbba33e429  eco/bin_slice/final.v
   f9a9178e82548bda94e71e5d8fa2d91266de4d97efbf01ca8d8005cafa31cd6c  eco/binner/final.odb

The hand-off's top models (``binner_slow.lib`` and ``binner_fast.lib``,
frozen and ECO) equal, line for line, those that run 049 wrote with the
mended SDC and compared with release 1.1's, so their clock arcs are those of
an ideal edge at the clock ports. The hand-off's ``binner.sdc`` sets the
driving cell on ``all_inputs -no_clocks``, and on ``clk`` and ``pclk``
only while ``WRITE_VIEWS`` is unset.

Figures
=======

From the sign-off command's reports (``build/signoff/LEVEL/report.json``),
worst of the three corners:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
     - Timed endpoints
     - Power
   * - ``bin_slice``
     - +20.2 ps
     - +4.2 ps
     - +4,277.9 ps
     - +4.2 ps
     - 18,146
     - 29.87 mW
   * - ``binner``
     - +15.4 ps
     - +6.0 ps
     - +4,111.5 ps
     - +6.0 ps
     - 33,818
     - 158.64 mW
   * - ``bin_slice_eco``
     - +4.4 ps
     - +4.1 ps
     - +4,267.9 ps
     - +4.1 ps
     - 18,254
     - 29.90 mW
   * - ``binner_eco``
     - +15.4 ps
     - +6.0 ps
     - +4,107.0 ps
     - +6.0 ps
     - 33,858
     - 158.74 mW

In ``shift`` the worst hold of each level is its worst hold in ``func``:
the flip-flops that the mended SDCs newly time in ``shift`` (the slice
input register and queue entries, the top's broadcast registers) set no
worst path, and there was nothing to repair. The worst ``shift`` setup is
``scan_en`` to the clock gates' test enables, under the shift budget of
5,000 ps from the outside clock. Flat timing of both levels read, frozen:
setup +15.7 ps (func, SS), hold +7.9 ps (FF, both modes); ECO: setup
+4.4 ps, hold +7.9 ps; no pin over its slew or load limit in either. Scan
shift passed every chain of both designs (2,020 shift cycles), the
four-state reset simulation passed on both, and the targets passed with
the slices' trees +23.4 / +21.8 ps (frozen) and +25.3 / +23.0 ps (ECO)
against the top's at SS / FF. The ECO slice's breakdown is as in run 048.

Release 1.2 is commit d3fa31b.
