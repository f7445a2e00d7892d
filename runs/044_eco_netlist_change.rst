.. ============================================================================
.. 044_eco_netlist_change.rst  Run 044: the ECO's change to the slice netlist
.. ============================================================================

==================================================
Run 044: the ECO's change to the frozen slice
==================================================

Cause
=====

The late ECO may add or change fewer than 2% of the slice's instances: at
most 508 of the frozen slice's 25,444 standard-cell and macro instances,
fill, decap and tap cells left out (``tests/eco/count_changes.py``). No tool
computes a functional patch, so ``flow/eco/netlist_patch.py`` finds the
change that turns the frozen routed netlist into one equal to the patched
RTL's synthesis (``make eco-slice-synth``), and writes it as a change list
for the layout stage.

The script cuts both netlists at registers, clock gates, macros and ports,
registers matched by name, and simulates both with 8,192 random patterns.
Changed sinks are mended, in this order: by giving one frozen net a new
driver where the whole frozen netlist, simulated again, then mends sinks and
breaks none; by reconnecting the pins of one signal in a sink's own cone;
and last by building the new cone from frozen nets of equal function. Frozen
cells left without loads are removed, or turned into new cells of the same
function. The patched netlist is then proved equal to the new one with
yosys-abc's ``iprove`` on a miter cut at the registers; a counterexample goes
back into the patterns and the script tries again, and only an
``UNSATISFIABLE`` result passes.

Attempts
========

Each RTL below passes the ECO's bench at both levels. The figures are the
counter's on the proved patched netlist, on run 041's frozen slice.

.. list-table::
   :header-rows: 1
   :widths: 34 26 8 8 8 8 8

   * - RTL
     - Script
     - Added
     - Removed
     - Rewired
     - Total
     - Share
   * - 1: a mode register for each rectangle, in place
     - cones built from equal nets
     - 535
     - 87
     - 390
     - 1,012
     - 3.98%
   * - 2: two passes, the clip stage held for the second
     - and one pin of a cone mended
     - 891
     - 786
     - 772
     - 2,449
     - 9.63%
   * - 2: two passes, the word held at the queue's head
     - the same
     - 462
     - 199
     - 150
     - 811
     - 3.19%
   * - 2: the same
     - and nets given a new driver, dead cells turned
     - 304
     - 24
     - 296
     - 624
     - 2.45%
   * - 3: two passes, clock gates on the range registers of rectangles 1
       to 3, two cycles a tile group for mixed sets
     - the same
     - 278
     - 29
     - 339
     - 646
     - 2.54%
   * - 3, with the tile test's enables and mode kept as nets
     - and their loads split
     - 349
     - 72
     - 233
     - 654
     - 2.57%
   * - 2, the word held at the queue's head, with one pass flag
     - as committed (nets re-driven, dead cells turned)
     - 262
     - 22
     - 302
     - 586
     - 2.30%
   * - 2, the clip stage held: the ECO's RTL
     - the same
     - 208
     - 21
     - 287
     - 516
     - 2.03%

Every proof was ``UNSATISFIABLE`` (equal), in 47 to 57 s each, after up to
five counterexamples. The last two rows are ``make eco-slice-patch`` and
``make eco-count`` on the committed script (580 s and 992 s to the proof).
The last one's 208 added instances are 27 flip-flops and 181 gates, 48 of
them inverters, most of them for the true output of a register, since the
scan flip-flop has only QN. ``make eco-slice-place`` on a clean clone of
commit 5a725dc, which synthesized the patched RTL and made the change list
itself, gave the same change list, byte for byte (SHA-256 ``abcdcc34...``),
in 1,242 s on a busy machine.

Holding the clip stage for the second pass changes the stage advance, which
some 450 clip registers read, but one re-driven net mends them all. Holding
the word at the queue's head instead makes ``word_take`` depend on the word
itself, through the mixed-set test: the layout stage on that change list
(below) read setup at SS 83.9 ps short on the enables of the queue's clock
gates, where the frozen ``word_take`` depends on no data. One run of the load split made a combinational loop,
which yosys refused in the miter, so that split is off by default
(``--named-loads``).

Where the count goes
====================

In the frozen netlist all four rectangles of the footprint read one mode
register, whose fan-out holds 1,088 cells, 124 of them shared by all four.
Attempt 1 copies those for three rectangles and rewires their readers.

Attempts 2 and 3 leave that logic as it is and run it twice for a set with
both modes. Their cost is in three places:

- the range registers of rectangles 1 to 3 (93 flip-flops), whose load
  selection synthesis merged with the lift of each bound into complex gates,
  so that no single signal gives them their own enable (about 90 to 190
  cells rewired); moving them behind clock gates (attempt 3) rewires 93 clock
  pins instead, and adds three gates;
- the tile test's keep decision, for which the frozen netlist has no net of
  a single rectangle's hit: its new rule rebuilds about 250 cells, and the
  two-cycle form of attempt 3 did not reuse the frozen hit logic either;
- a fixed part of about 130: 27 to 32 new flip-flops, the queue's three new
  lanes with their read selection, and the pass control.

Result
======

No attempt comes below 2%. The best, attempt 2 with the clip stage held, at
2.03% (516 instances, 8 over the limit of 508), stays in
``signoff/pending`` with this cause, and is the ECO's RTL patch in ``eco/``.
The changes left for the last step, building cones, are those of 50 range
flip-flops, one range enable, the four slot-valid registers of the tile
test, which take the keep decision, and ``clip_inclusive``.

Layout trial
============

The layout stage (``make eco-slice``) ran on the change list of the word held
at the queue's head (586 instances), on run 041's slice, four threads. Its
placement step added 70 cells of repair (58 hold buffers, 12 fanout, slew
and wire buffers), resized 118 cells (``RSZ-0051``: 14 larger, 104 by
flavour) and swapped 40 to the fastest flavour afterwards, all of which the
counter counts, and estimated before routing:

.. code-block:: text

   eco: eco_after_repair: setup at slow, -83.9 ps through new and changed nets, -83.9 ps over all
   eco: eco_after_repair: hold at fast, 1.1 ps through new and changed nets, 1.1 ps over all
   eco: setup: no flavour swap helps u_in.g_entry[4].u_gate_entry.u_icg/ENA further (-84.0 ps)

The miss is on the enables of the queue's clock gates, through
``word_take``, which the committed RTL no longer changes. Routed anyway, the
list left 333 violations and a pin without access (``DRT-1231``) at the first
attempt and none at the second, started again from the placed database, with
no antenna violation; extracted, its new paths read setup at SS 167.7 ps
short, and the stage stopped before writing the final database (55.6 min in
all, four threads).

The same stage then ran on the committed change list (516 instances). Its
placement step estimated setup at SS 50.6 ps short through the new and
changed nets before repair, and met it after 20 frozen cells took the
fastest flavour and repair added 79 cells (hold, fanout, slew and wire
buffers) and resized 103 (``RSZ-0051``: 28 larger, 75 by flavour):

.. code-block:: text

   eco: eco_after_repair: setup at slow, 25.4 ps through new and changed nets, 20.2 ps over all
   eco: eco_after_repair: hold at fast, 6.2 ps through new and changed nets, 3.4 ps over all

These are estimates before routing; the frozen slice reads +20.2 ps and
+4.2 ps at sign-off. Repair and flavour swaps add about 200 instances to the
count, so the placed change is near 2.8% of the slice by the counter's
rules.

Its detailed route stopped at the first attempt on a pin without access
(``DRT-1231``) and ended clean at the second, started again from the placed
database: 1,411 nets rerouted, 0 violations, 0 antenna violations (about
47 min). Extracted, the stage's final step read:

.. code-block:: text

   setup  slow  worst  -103.4 ps, through new cells and changed nets -103.4 ps
   hold   slow  worst    16.4 ps, through new cells and changed nets 21.0 ps
   setup  fast  worst   228.1 ps, through new cells and changed nets 228.1 ps
   hold   fast  worst     6.9 ps, through new cells and changed nets 15.3 ps
   slew_violations  0

and stopped before writing the final database. The worst paths run from
``u_in.read_slot[2]`` to ``u_footprint.clip_box[47]`` and ``[45]``: the queue's
read pointer fans out to the read selection of every lane, and the three new
lanes' selection sits on the same buffer tree, which the placement's
estimate read as meeting setup. The stage repairs on estimates only; a
setup repair on the extracted parasitics, with a further incremental route,
is the next step.

A run of the script with its one-signal search five levels deep (three by
default) gave the same 516 instances.

Not run
=======

The table's figures leave out what the layout stage adds. The committed
change list and the queue-head list were routed and extracted, and both
missed setup at SS; neither has a final database, views or a sign-off run.
