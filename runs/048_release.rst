.. ============================================================================
.. 048_release.rst  Run 048: release 1.1, both designs from a clean checkout
.. ============================================================================

==================================================
Run 048: release 1.1
==================================================

Run
===

``make signoff`` on a clean clone of commit 0a38a17, with the project's
locked limits beside it, on the build machine (15 cores). It built the
frozen design (both levels to GDS with their views) and the late ECO's with
run 047's layout stage, ran the sign-off command on all four configurations
(the ECO's with ``--release``), the project's own checks on both designs,
the breakdown of the ECO slice's changes and the hand-off. The clone was
not changed while it ran.

Steps
=====

All 18 steps passed, in 2 h 32 min (21:29 to 00:01 UTC). The ECO's
sign-off runs compared the project's locked limits and their record rows
(run 047's), and the ECO top's ``[frozen]`` table, which starts from the
frozen top's DEF, found no cell added, removed, resized or moved.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Step
     - Start
     - Time
     - Result
   * - Frozen slice to GDS and views
     - 21:29
     - 31.9 min
     - passed
   * - Frozen slice, sign-off
     - 22:01
     - 9.3 min
     - ``SIGNOFF PASS``, 30 checks
   * - ECO slice and its views
     - 22:10
     - 36.7 min
     - passed; the change list's proof as before
   * - Frozen top to GDS and views
     - 22:01
     - 74.6 min
     - passed
   * - Frozen top, sign-off
     - 23:16
     - 23.1 min
     - ``SIGNOFF PASS``, 31 checks
   * - ECO slice, sign-off with ``--release``
     - 23:16
     - 9.2 min
     - ``SIGNOFF PASS``, 30 checks
   * - ECO top and its views
     - 23:16
     - 2.5 min
     - passed; nothing missed, the frozen top kept
   * - Scan shift, reset, flat timing, targets (frozen)
     - 23:18
     - 13.9 min
     - all passed
   * - ECO top, sign-off with ``--release``
     - 23:39
     - 21.8 min
     - ``SIGNOFF PASS``, 31 checks
   * - Scan shift, reset, flat timing, targets (ECO)
     - 23:39
     - 13.0 min
     - all passed
   * - Breakdown of the ECO slice's changes
     - 23:52
     - 0.6 min
     - passed, 175 beyond the change list, remainder 0
   * - Hand-off of both designs
     - 00:01
     - 0.7 min
     - 39 files, every one as its manifest gives

The verdicts, from ``make.log``:

.. code-block:: text

   SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bin_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS binner_eco: 31 passed; not applicable: antenna, rebuilt, faults
   handoff: PASS, 39 files of both designs match build/handoff/MANIFEST.sha256
   18 passed, 0 failed

Databases
=========

Every database of the frozen design came out byte for byte as in runs 041
and 046, and the ECO slice's as in run 047's work folder:

.. code-block:: text

   80dfbb66ff1473b5ea8d78911bd5a9054a0539f498e2d316be27c453bf5fefc4  bin_slice/final.odb      as runs 041 and 046
   8edbaf08d0bdecab2bce1c029110de630f562bb6af5201ed86d742340f3b32e6  bin_slice/5_route.odb    as runs 041 and 046
   f9a9178e82548bda94e71e5d8fa2d91266de4d97efbf01ca8d8005cafa31cd6c  binner/final.odb         as runs 041 and 046
   59c9631be767fe6c605274cf07401b2990d5a959524e8a0ac70c822fde3643e1  binner/5_route.odb       as runs 041 and 046
   05223e6d38b4840e5650efea3462806162fde705dcc605c99978a085d50145ce  eco/bin_slice/final.odb  as run 047
   05223e6d38b4840e5650efea3462806162fde705dcc605c99978a085d50145ce  eco/bin_slice/eco_route.odb
   94d7ee80ece5fea5fb2f4f4b927720fdcf357a31ee1ca7e94691086574ebc737  eco/bin_slice/eco_place.odb
   76739deca533f94192787222b2d9c056e94534e602b13d61302175fbba33e429  eco/bin_slice/final.v    as run 047
   f9a9178e82548bda94e71e5d8fa2d91266de4d97efbf01ca8d8005cafa31cd6c  eco/binner/final.odb     the frozen top's

The ECO slice's SPEF differs from run 047's in its header's date only, and
the GDS files from earlier runs' in their headers' dates; they were not
compared otherwise.

Figures
=======

The ECO slice differs from the frozen slice in 691 of 25,444 instances,
2.72% (289 added, 21 removed, 52 resized by flavour, 4 spares connected,
325 rewired), against 959 in release 1.0, and the sign-off command's
``eco_cells`` is 362 against its goal of 508. The size target of 2% is
still missed, since the change list alone is 516. The sign-off command read
setup +4.4 ps and hold +4.1 ps on the ECO slice, and setup +15.4 ps, hold
+6.0 ps and 158.74 mW on the ECO top with its slices. Flat timing of the
ECO design read setup +4.4 ps (func, SS) and hold +7.9 ps (FF, both
modes), with no pin over its slew or load limit. Its targets were those of
run 047: slice utilization 54.0%, SLVT 2.9% and 2.8%, slice trees +25.3 ps
at SS and +23.0 ps at FF against the top's. Every figure of the frozen
design equals run 046's.

Release 1.1 is commit 0a38a17. Later commits change documents and run
records only.
