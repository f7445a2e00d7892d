.. ============================================================================
.. 046_release.rst  Run 046: release 1.0, both designs from a clean checkout
.. ============================================================================

==================================================
Run 046: release 1.0
==================================================

Run
===

``make signoff`` on a clean clone of commit d2aabbe, with the project's
locked limits beside it, on the build machine (15 cores). It built the
frozen design (both levels to GDS with their views) and the late ECO's (the
ECO slice on the frozen routed slice, the ECO top on the frozen routed top),
ran the sign-off command on all four configurations (the ECO's with
``--release``), the project's own checks on both designs, and the hand-off.

At 13:47, while the frozen slice's sign-off ran and before any later step
had started, the clone was fast-forwarded to commit 64bba1b. That commit
changes only documents and one figure of ``runs/signoff.csv``, the ECO top's
power, which run 045's first sign-off of the ECO top had recorded without
the slices' power (39.2 mW in place of 158.7 mW); the ECO top's release
run compares its figures with that file. No input of a build or of a check
other than that record changed.

Steps
=====

All 17 steps passed, in 3 h 2 min (13:02 to 16:04 UTC). The ECO's
sign-off runs compared the project's locked limits and their record rows.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Step
     - Start
     - Time
     - Result
   * - Frozen slice to GDS and views
     - 13:02
     - 39.2 min
     - passed
   * - Frozen slice, sign-off
     - 13:41
     - 10.0 min
     - ``SIGNOFF PASS``, 30 checks
   * - ECO slice and its views
     - 13:51
     - 45.1 min
     - passed; the change list's proof took 9 attempts (1,005 s), as before
   * - Frozen top to GDS and views
     - 13:41
     - 89.5 min
     - passed
   * - Frozen top, sign-off
     - 15:11
     - 26.4 min
     - ``SIGNOFF PASS``, 31 checks
   * - ECO slice, sign-off with ``--release``
     - 15:11
     - 11.3 min
     - ``SIGNOFF PASS``, 30 checks
   * - ECO top and its views
     - 15:11
     - 3.1 min
     - passed; nothing missed, the frozen top kept
   * - Scan shift, reset, flat timing, targets (frozen)
     - 15:14
     - 16.3 min
     - all passed
   * - ECO top, sign-off with ``--release``
     - 15:37
     - 26.3 min
     - ``SIGNOFF PASS``, 30 checks
   * - Scan shift, reset, flat timing, targets (ECO)
     - 15:37
     - 17.1 min
     - all passed
   * - Hand-off of both designs
     - 16:04
     - 0.6 min
     - 39 files, every one as its manifest gives

The verdicts, from ``make.log``:

.. code-block:: text

   SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bin_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS binner_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff: PASS, 39 files of both designs match build/handoff/MANIFEST.sha256
   17 passed, 0 failed

Databases
=========

Every database came out byte for byte as in the runs that first built it:

.. code-block:: text

   80dfbb66ff1473b5ea8d78911bd5a9054a0539f498e2d316be27c453bf5fefc4  bin_slice/final.odb      as run 041
   8edbaf08d0bdecab2bce1c029110de630f562bb6af5201ed86d742340f3b32e6  bin_slice/5_route.odb    as run 041
   f9a9178e82548bda94e71e5d8fa2d91266de4d97efbf01ca8d8005cafa31cd6c  binner/final.odb         as run 041
   59c9631be767fe6c605274cf07401b2990d5a959524e8a0ac70c822fde3643e1  binner/5_route.odb       as run 041
   67515e521415e74c6a02a4f132fb2ab068ffbb38ebda2b6c4e1c90931a83afea  eco/bin_slice/final.odb  as run 045
   67515e521415e74c6a02a4f132fb2ab068ffbb38ebda2b6c4e1c90931a83afea  eco/bin_slice/eco_route.odb
   f9a9178e82548bda94e71e5d8fa2d91266de4d97efbf01ca8d8005cafa31cd6c  eco/binner/final.odb     the frozen top's

The GDS files differ from earlier runs' in their header's date only; they
were not compared otherwise.

Figures
=======

The ECO design's flat timing read setup +15.7 ps (func, SS) and hold
+7.9 ps (FF), no pin over its slew or load limit, and its targets were
those of run 045 (slice utilization 54.0%, SLVT 3.1% and 2.8%). The
frozen design's figures are those of run 041.

Open
====

The ECO's size against the frozen slice, 959 instances (3.77%) against 2%,
stays in ``signoff/pending``. The sign-off command does not judge it, so it
is outside the four ``SIGNOFF PASS`` verdicts. Release 1.0 is commit
64bba1b.
