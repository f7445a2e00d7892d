.. ============================================================================
.. 038_mask_update_checks.rst  Run 038: bench checks of the mask update
.. ============================================================================

=============================================================
Run 038: bench checks of the mask update catch both survivors
=============================================================

Cause
=====

The sign-off command's mutants at run 037's commit left one survivor at
each level:

- slice, control draw: ``'e2_buffer[b] == fill' stuck at 0`` in the load
  of ``u_update.g_engine[1].cache_addr`` (``bin_bin_update``). Engine 1
  then keeps the word that it last wrote without a read instead of the
  word of the read it just completed, and reads that tile again at its
  next touch. No output changes; only the mask ports' accesses do.
- top, full draw: ``u_slice2.u_mask_even1.we_in`` stuck at 1. Every access
  of that port writes; the words that it spoils are written again, or
  dropped by the drain's cleared touched bits, before they are read.

Both break rules of the mask update that the specification now states
(Specification, section 4.4): every write either sets a single bit (a
first touch) or keeps every bit that the word holds, and within a batch no
update reads the word that its port wrote last. The bench's model of the
256x64 mask SRAM (``tb/sram/fakeram_256x64.sv``) checks both at its pins.
An update's read is a read whose address the port writes in the next
cycle; the drain's reads are never followed by a write, since the drained
buffer is not the filled one. The checks start once the port has been idle
for 16 cycles, since from a random start the design drives the port at
random until the reset reaches it (the bench holds the first reset for
100 ns). The RTL is unchanged.

Run
===

On run 037's folder, with the new model (``signoff run -j 3`` and
``-j 4``, each with its own ``--out``, ``--only
bench,gatesim,coverage,mutants``, commit 06ecabf plus the model):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Result
   * - bin_slice
     - bench 15 of 15, gate-level simulation 24 of 24 (synthesis and
       final netlists), coverage 3 of 3, mutants 30 of 30 and 20 of 20
       control; the former survivor (number 90) caught by
       ``test=batches`` (13.2 min)
   * - binner
     - bench 16 of 16, gate-level simulation 24 of 24, coverage 3 of 3,
       mutants 30 of 30 (one replaced as proved equivalent) and 20 of 20
       control (two replaced as proved equivalent, two caught by a hang);
       the former survivor
       (number 17) caught by ``test=errors`` (14.4 min)

Each check was seen to fail on a bad input before the gating was added:
the slice bench built from the command's mutated netlist failed with
mutant 90 in 10 of its 12 runs (``update read of word 96, which this port
wrote last``, ``u_slice1.u_mask_odd1``; the scattered and slots runs
passed), and the top bench with mutant 17 in all 12 (``drops bits that it
holds``); with no mutant every run passed. These were scratch builds
outside the repository; the command's runs above repeat the result with
the committed model.

``make reset-sim`` and ``make scan-sim``, which load the same model, pass
on run 037's netlists with it (129 s and 436 s).

Unknown word while idle
=======================

The project's three SRAM models held their last word read while the macro
was idle, where the kit's model of the 256x64 returns an unknown word. They
now return an unknown word after a cycle without an access, so that the
bench no longer passes a design that uses a word the macro does not hold.
With them (and the checks above), on run 037's folder:

- ``signoff run --only bench,gatesim`` of the slice: bench 15 of 15,
  gate-level simulation 24 of 24 (8.1 min with 3 jobs);
- the same of the top: bench 16 of 16, gate-level simulation 24 of 24
  (5.7 min with 4 jobs);
- the reset simulation (every control output known at every edge after
  reset; 116 s) and the scan simulation (8 slice and 40 top chains; 369 s)
  on run 037's netlists: PASS.

No design fault was injected to show that the bench fails a use of an
idle macro's word.
