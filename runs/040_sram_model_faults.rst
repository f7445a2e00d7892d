.. ============================================================================
.. 040_sram_model_faults.rst  Run 040: deliberate faults for the SRAM models
.. ============================================================================

=========================================================
Run 040: deliberate faults for the SRAM models, sign-off
=========================================================

Cause
=====

Run 038 made the project's three SRAM models return an unknown word after a
cycle without an access, so that the bench fails a design that relies on a
macro holding its output while idle, and added two checks of the mask
update to the model of the 256x64 mask SRAM. No design fault had shown that
the unknown word is caught. The mask update checks start once the port has
been idle for 16 cycles; a port that is never idle that long would have left
them off without a message.

Faults
======

Four deliberate faults, written by hand as patches in ``tests/faults/``,
each with a first paragraph that says ``deliberate test bug``. Each was
applied to a scratch clone of commit 68b4ffa (the RTL of this commit) and
run through ``signoff run --only bench`` (2 to 4 jobs, own ``--out``) with
two sets of models: those of commit abfd2d5, which hold their output while
idle, and the present ones.

.. list-table::
   :header-rows: 1
   :widths: 20 36 22 22

   * - Fault
     - What it does
     - Bench passes with
     - Bench fails with
   * - ``sram_idle_state``
     - The state table's wrapper skips a read of the word that the macro
       read last, with no access since
     - models of abfd2d5: 16 of 16 items
     - present models: all 12 runs fail
   * - ``sram_idle_tail``
     - The same in the tail table's wrapper
     - models of abfd2d5: 16 of 16 items
     - present models: 2 of 12 runs fail (``backpressure`` and
       ``random,seed=11``, an AXI write outside every table)
   * - ``sram_idle_mask``
     - The drain takes a beat's mask a cycle late when no read follows its
       own (not its batch's last beat)
     - models of abfd2d5: 16 of 16 items
     - present models: all 12 runs fail
   * - ``mask_port_busy``
     - The first mask port of each slice reads at every idle cycle (chip
       enable held at 1); no output changes
     - present models without the check below: 16 of 16 items (models
       of abfd2d5 not run)
     - present models with the check below: all 12 runs fail

Two tries were dropped, and are not in the repository: the skipped repeated
read in the mask SRAM's wrapper passed with the present models too, since
no mask port reads one word twice without another access between; and the
first drain fault, which also deferred a batch's last beat, failed with the
models that hold too (the next batch's writes reach the port in between).

The mask SRAM's model now fails a run (``$error`` in a ``final`` block) in
which its mask update checks never started, which ``mask_port_busy`` shows:
with it every bench run fails on ``the mask update checks never started``,
without it every run passed. With no fault the bench passes, and the reset
simulation (92 s) and scan simulation (397 s) on run 037's netlists pass with
the changed model.

``sram_idle_mask`` and ``mask_port_busy`` stand as ``[[fault]]`` entries in
the slice's sign-off configuration, ``sram_idle_state`` and
``sram_idle_tail`` in the top's, with ``fails = "bench"``; the sign-off
command's faults check plants each in a copy of the project at every whole
run, and CI runs the check at both levels.

Sign-off
========

The sign-off command, whole, at commit 315985d, on the build folder of run
037 (whose layout run 039 repeated byte for byte), the slice with 6 jobs
and then the top with 8:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Result
   * - bin_slice
     - ``SIGNOFF PASS bin_slice: 29 passed`` (22.6 min): setup +20.2 ps
       (SS), hold +4.2 ps (FF), utilization 53.7%, IR 0.37%, power
       29.9 mW, coverage 100% and 100%, mutants 30 of 30 and 20 of 20,
       faults 2 of 2 (``sram_idle_mask`` and ``mask_port_busy`` caught by
       ``test=workload``); every figure equal to run 039's
   * - binner
     - ``SIGNOFF PASS binner: 31 passed`` (68.3 min): setup +15.4 ps (SS),
       hold +6.0 ps (FF), port skew 40.8 ps, IR 1.51%, power 158.6 mW,
       coverage 99.85% and 99.83%, mutants 30 of 30 and 20 of 20, DRC 0
       on 194 of 968 windows, faults 2 of 2 (``sram_idle_state`` caught by
       ``test=workload``, ``sram_idle_tail`` by ``test=backpressure``);
       every figure equal to run 039's

An earlier whole run of the slice at commit efd11d9 (the first three
faults, before the model's new check) also gave ``SIGNOFF PASS bin_slice:
29 passed`` (23.0 min); its top run was stopped 11 minutes in, when the
check above was added, and the runs above replaced it.
