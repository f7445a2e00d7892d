.. ============================================================================
.. 031_balanced_slices.rst  Runs 031 to 033: slice clocks balanced at the top
.. ============================================================================

==================================================
Runs 031 to 033: slice clocks balanced at the top
==================================================

Cause
=====

Both levels passed the sign-off command in runs 029 and 030, but two of the
project's own checks failed on run 028's top. Flat timing put the slices'
registers 31 to 59 ps ahead of the top's at SS (``make targets``, window
30 ps), and the port budgets of the flat design, which count from the
register nearest the mean of all registers, then counted from a register
inside slice 0, 58 ps ahead of the top's port registers (``make
flat-timing``: setup -28.4 ps, hold -17.7 ps).

The tree builder balances a slice's clock pin by the slice model's clock
tree paths, which give only its earliest and latest register (141 and
238 ps at SS in the slice's view). Timed in the slice's own view session,
with an ideal edge at its clock pin, the slice's registers arrive at
158.3 ps on average at SS, 98.3 ps at FF and 120.1 ps at TT.

Change
======

- Each slice timing view now has a companion file with the slice's mean
  register arrival at that corner (commit 982fc7f). The views themselves
  are byte-identical to run 027's.
- The top's clock tree stage puts a chain of BUFx4 beside each slice clock
  pin. The first gives the pin a sharp edge; more follow while they bring
  the slice's mean register arrival (pin arrival plus the recorded mean)
  nearer the top's own mean at the worse of SS and FF, aiming 12 ps early
  for the change from the placement estimate to extraction that run 028
  showed. The first attempt predicted the next buffer from the last one,
  which drives the slice pin (42 ps at SS), and stopped one buffer short;
  the stage now predicts from a buffer that drives another (24 ps).
- The ECO's setup repair sizes cells only (no buffer removal, no cloning):
  buffer removal stopped the incremental global route (GRT-0703) in the
  first ECO attempt. The top's hold repair keeps 10 ps and may add 3% of
  the cells: with 11 ps and 1% it stopped at 430 buffers (RSZ-0060).
- A new stage after the ECO (``5_4_swap``) extracts the repaired layout
  and swaps cells on paths that still miss setup to the SLVT flavour of
  the same footprint, which keeps every wire; at the top it also gives the
  two buffers nearest each slice clock pin the SLVT flavour (commit
  a660f26).

Run 031: top
============

Flow of commit a660f26, RTL of commit 211ecd1, slice views of run 027,
placement of run 028 (its stages up to placement are unchanged).

.. list-table:: Slice register arrival against the top's mean, clock tree
                stage, placement estimate, less the 12 ps aim (positive:
                slice early)
   :header-rows: 1
   :widths: 25 15 30 30

   * - Slice
     - Buffers
     - SS (ps)
     - FF (ps)
   * - u_slice0
     - 3
     - +2.5
     - -7.3
   * - u_slice1
     - 3
     - -4.5
     - -5.2
   * - u_slice2
     - 3
     - -6.8
     - -5.5
   * - u_slice3
     - 3
     - +3.3
     - -6.6

Global route: setup -13.4 ps (ret_out[189]), hold +2.7 ps, no overflow.
Detailed route: 73 min on eight threads, no violations. The ECO read
setup -40.1 ps (ret_out[215]) and hold -17.6 ps before repair, swapped five
cells to SLVT for setup (+10.0 ps estimated), added 319 hold buffers and
one slew buffer, rerouted 742 nets clean in 59 min, and its own extraction
then read setup -9.3 ps on ret_out[215] and hold +3.8 ps.

Flat timing of that layout (before the swap stage) put the slices'
registers after the top's: by 25.0 to 30.9 ps at SS and 8.5 to 23.6 ps at
FF. The slices' views place their registers about 20 ps earlier than flat
timing finds them, because in the flat design the last chain buffer drives
the slice's own clock wire to its root buffer, a load that the view's pin
capacitance leaves out.

The swap stage swapped seven cells on the ret_out paths (setup +10.1 ps on
its extraction) and the eight chain buffers nearest the slice pins, which
moved the pins 10.3 ps earlier at SS and 3.1 ps at FF. Hold stayed at
+3.8 ps. 36,845 cells, 5,751 um2, utilization 64.2%, SLVT 2.8%.

Run 032: sign-off of run 031
============================

``signoff run signoff/binner.toml --record`` on run 031's layout ends in
``SIGNOFF PASS`` (29 passed; frozen, antenna, rebuilt, faults and record not
applicable), in 60 minutes on eight cores: setup +10.1 ps, hold +7.5 ps,
port registers within 35.9 ps of the mean (window 47 ps), IR drop 1.51%
for VSS and 1.48% for VDD, 158.7 mW at TT on the workload, mutants 29 of 30
and 20 of 20 (survivor 17, a mask SRAM's write enable stuck at 1, as in
run 030), coverage 99.85% of lines and 99.83% of branches, 36,845 placed
cells, utilization 64.2%.

The own checks on run 031 with run 027's slice all pass: ``make
flat-timing`` (setup +10.1 ps at SS in func, hold +17.8 ps at SS and
+7.5 ps at FF in both modes, nothing unannotated or unconstrained),
``make targets`` (the slices' registers 20.1 ps after the top's at SS and
20.5 ps at FF, window 30 ps), ``make scan-sim`` (8 slice chains and 40 top
chains) and ``make reset-sim``.

The first flat timing run of run 031 stopped on its own check that every
slice pin's top net has parasitics: the swap stage had then swapped
through the global router, and ending its incremental route removed the
wires of the nets that the swaps touched. Left open, the incremental route
still removed them (25 nets, found by the stage's new check for nets
without wires). The stage now swaps in the database alone (commit 5e2efad).

Run 033: slice from a clean checkout
====================================

``make slice-abstract`` and the slice's GDS from a clean clone of commit
2b40338, with 4 and 6 threads in place of 4 and 8, took 85 minutes from
synthesis to views. Its netlist, LEF, DEF and the three Liberty views are
byte-identical to run 027's, its SPEF differs only in the date line, and
its GDS only in the library's and structures' date records (compared
record by record).

The slice was not rebuilt with the later flow. Read against commit
a660f26, its path is unchanged: the clock tree stage's new section runs
only at a level with hardened blocks; the ECO's setup repair found no
endpoint below its 3 ps margin in run 027 (setup +20.5 ps before repair),
so leaving out buffer removal and cloning changes nothing there, and its
hold repair keeps 9 ps and 1% as before; the swap stage passes a level
without a setup miss through unchanged, and the slice names no clock
pin swaps. Each view now also writes its companion file. That the slice
of this commit equals run 027 is this reading, not a run.
