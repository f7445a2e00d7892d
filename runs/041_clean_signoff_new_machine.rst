.. ============================================================================
.. 041_clean_signoff_new_machine.rst  Run 041: make signoff on a new machine
.. ============================================================================

=====================================================================
Run 041: make signoff from a clean checkout on a replaced machine
=====================================================================

Cause
=====

The build machine was replaced after run 040: its build folders, with the
databases of runs 034 to 040, went with it. The design counts as signed off
only when ``make signoff`` from a clean checkout rebuilds both levels from
committed files and passes; run 039 showed that on the old machine. This
run shows it on the new one, whose system is Debian 13 (the tools are those
of the same installation: OpenROAD, OpenSTA, Yosys, KLayout and the sign-off
command 1.6d).

Run
===

A clean clone of commit 3210a72 in an empty folder under ``/var/cache``,
``make signoff`` at the committed thread counts on the 15-core machine,
started at 01:01 (UTC, 2026-12-27) and ended at 03:45. Further samples of
the sign-off command's DRC shared the machine from 01:47 on (below).

.. list-table:: Steps and times
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Slice to GDS and views
     - 37.7 min
     - setup +20.2 ps, hold +6.9 ps, 25,440 cells, 53.7%
   * - Slice sign-off, beside the top's build
     - 10.6 min
     - ``SIGNOFF PASS bin_slice: 29 passed``
   * - Top to GDS and views, hand-off
     - 93.7 min
     - setup +15.7 ps, hold +4.3 ps, 37,735 cells
   * - Top sign-off, beside the own checks
     - 32.0 min
     - ``SIGNOFF PASS binner: 31 passed``
   * - Scan shift, four-state reset
     - 4.1 min, 1.2 min
     - Pass, pass
   * - Flat timing
     - 8.2 min
     - Pass: setup +15.7 ps (func, SS), hold +7.9 ps (FF)
   * - Targets
     - 6.2 min
     - Pass
   * - Whole run
     - 2 h 43 min
     - 8 passed, 0 failed

The times are shorter than run 039's (5 h 10 min), which shared the old
machine with other runs; the two machines were not compared otherwise.

Repeatability
=============

The databases of runs 034 to 040 were lost with the old machine, so this
run could not be compared with them byte for byte. Every figure that its
reports give equals run 039's and run 040's: the stage metrics of both
levels (setup, hold, cells, area, utilization, SLVT share), the top ECO
stage's route, which went through the same counts of violations as run
037's (12,642, 1,680, 1,094, 25, 5, 1, 0; 38.0 min), and every figure of
the sign-off command and of the own checks listed below.

SHA-256 of this run's databases, printed by ``sha256sum`` in the build
folder, for later runs to compare with (the GDS and SPEF carry dates and
are left out):

.. code-block:: text

   efdfd574d17b7d0ee6ba806d8ac6ec57166cd58d21a7e8fad69ff7f11d310299  bin_slice/1_synth.v
   113073c62945b10291f4b09762c030137c08bb234d9bf71a109f4feaf3461b00  bin_slice/2_floorplan.odb
   9c0adf82d346b4814a211902c24b77c47e0edbde9b9d5000a8ff11f2635243da  bin_slice/3_place.odb
   d07aed8786d5614f3f005887644dec2af960b11e2b702289865fc6df870b94e7  bin_slice/4_cts.odb
   9ab57534274d75db2b0d9d412eba0c19c73207374ee120062944ccbaa8bea069  bin_slice/5_1_groute.odb
   8edbaf08d0bdecab2bce1c029110de630f562bb6af5201ed86d742340f3b32e6  bin_slice/5_route.odb
   80dfbb66ff1473b5ea8d78911bd5a9054a0539f498e2d316be27c453bf5fefc4  bin_slice/5_3_eco.odb
   80dfbb66ff1473b5ea8d78911bd5a9054a0539f498e2d316be27c453bf5fefc4  bin_slice/5_4_swap.odb
   80dfbb66ff1473b5ea8d78911bd5a9054a0539f498e2d316be27c453bf5fefc4  bin_slice/final.odb
   efcb1a964a3fbd9f51e203aa2042c2372e98f61121a162061b6f417b7bdef5be  bin_slice/final.v
   60f8d1f81efa684855108af8210b2301adba3ea4f2ce91d7cfe1f8a0f1fdc5b5  bin_slice/bin_slice.lef
   195345757bdaf48429de9a8d9c409dc56b11f6d32eec6753cf1fa1786ae220ee  bin_slice/bin_slice_slow.lib
   d8bfd362296e5d07e58e8de06688e52c5d868251b04dc2c501b980cdb8f1b92f  bin_slice/bin_slice_typical.lib
   6afb06a8025e79d9b4ba24f7df8b4dd812c362e9d4d8d811c445d4a792a93415  bin_slice/bin_slice_fast.lib
   f6c0b2fff33efa5131819ce35f5b8c615b315fbc41f252a7784ce0622978de3a  binner/1_synth.v
   3bd366aa7c26db6e4ce056277470ce7cde4d5b87f35c2bcb4bae155d96fe043d  binner/2_floorplan.odb
   783ad2dc302d7f1777e1046152f8a67403cdafb8b39a1afffb0b65b5f441cb32  binner/3_place.odb
   762feb9c23daa5aac3ccdd1eb1c20de44bca3bbd114eff5ef7c301338cf85c4d  binner/4_cts.odb
   63c0a26fc309a49fdb0cf1ba65348ed001939100f8f612b8f09821d1abbc2331  binner/5_1_groute.odb
   59c9631be767fe6c605274cf07401b2990d5a959524e8a0ac70c822fde3643e1  binner/5_route.odb
   b6e13f4176f133f90bff31e8f5fd7161b135a456dc40bb9d437256552e17d1f3  binner/5_3_eco.odb
   f9a9178e82548bda94e71e5d8fa2d91266de4d97efbf01ca8d8005cafa31cd6c  binner/5_4_swap.odb
   f9a9178e82548bda94e71e5d8fa2d91266de4d97efbf01ca8d8005cafa31cd6c  binner/final.odb
   93b2bbaa4b4e9049a242cd50ebeb9c8237714d322b75d86a0fea80ff13ce6c5c  binner/final.v

The slice's ECO and swap stages left its database unchanged (the same hash
as its final database), as in run 039.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Result
   * - bin_slice
     - ``SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, goals`` (638 s, 6 jobs): setup +20.2 ps
       (SS), hold +4.2 ps (FF), utilization 53.7%, IR 0.37%, power
       29.9 mW, DRC 0 on 36 of 136 windows, coverage 100% and 100%,
       mutants 30 of 30 and 20 of 20, faults 2 of 2 (``sram_idle_mask``
       and ``mask_port_busy``, both caught by ``test=workload``)
   * - binner
     - ``SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna,
       rebuilt`` (1,922 s, 8 jobs): setup +15.4 ps (SS), hold +6.0 ps
       (FF), port skew 40.8 ps, IR 1.51%, power 158.6 mW, DRC 0 on 194 of
       968 windows, coverage 99.85% and 99.83%, mutants 30 of 30 (one
       other proved equivalent) and 20 of 20 (two), faults 2 of 2
       (``sram_idle_state`` caught by ``test=workload``, ``sram_idle_tail``
       by ``test=backpressure``)

Own checks
==========

Scan shift of 8 slice chains and 40 top chains; every control output known
after reset; flat timing: func SS setup +15.7 ps and hold +16.7 ps, func FF
hold +7.9 ps, shift SS setup +2,638.5 ps, no pin over its slew or load
limit; slice utilization 53.7%, SLVT 2.5% and 2.8%, channels 11.96 and
11.96 um, outline 2.000 (439.02 x 219.51 um), clock-pin slew at most
84.9 ps, slices' registers +23.4 ps (SS, u_slice1) and +21.8 ps (FF,
u_slice0) after the top's. The same figures as run 039's.

More DRC windows
================

The sign-off command's DRC reads a sample of windows, and ``--seed`` draws
another. Run with ``--only drc --seed N`` and an own ``--out`` on this
run's build folder, beside the run above (3 to 5 jobs each).

Which windows a sample drew was counted by ``flow/common/drc_windows.py``
from the window layouts that the command leaves in its output folder: a
window is known by the bounding box of its layer 1/0 shapes, the same for
the same window in every sample (two windows with the same box would count
once). The script stops with an error on a folder without window layouts
(tried on one).

- Slice, seeds 2 to 14 (13 samples, 7.4 to 8.9 min each, 3 jobs): 36
  windows each, 0 violations in every one. With the whole run's own sample
  they drew 88 distinct windows of the slice's 136; the count grew by 0 to
  2 windows a sample after the eighth (83 after seed 8, 88 after seed 13,
  and seed 14 added none). The run's own sample and seed 2's shared 16
  windows, where two draws of 36 of 136 at random would share about 9.5, so
  the draw seems not to be uniform; the command's note says only that
  ``--seed`` draws others. The other 48 windows were not checked by it.
- Top, seeds 3 to 7 (5 samples, 31.3 to 40.4 min each, 4 or 5 jobs): 194
  windows each, 0 violations in every one (122,924 to 125,879 markers in
  19 or 20 rules that the command's note says stock blocks break too).
  With the whole run's own sample they drew 469 distinct windows of the
  top's 968, adding 76, 58, 52, 43 and 46 windows in turn. The other 499
  were not checked by it.
