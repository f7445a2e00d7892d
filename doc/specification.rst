.. ============================================================================
.. specification.rst  Tile binner specification
.. ============================================================================

=============================================
Maryport-BIN tile binner: specification
=============================================

1. Design
=========

The binner is the GPU's discard-aware tile binner. It receives primitives and
state packets from the geometry front end, bins each primitive into the
per-tile masks of its 64-primitive batch, and writes each tile's list of masks
to the L2 over a 128-bit AXI4 write port. It is one top level, ``binner``, with
four instances of one hardened partition, ``bin_slice``, and 18 SRAMs, built in
ASAP7 for 943 ps (1.06 GHz) at the slow corner. The ports, formats, registers
and ordering rules are in the Interface document. This document gives the
implementation.

The levels are listed in the table below. Cell counts are those of the
frozen design, routed (run 041); section 1.1 gives them by stage and by unit.

.. list-table:: Levels
   :header-rows: 1
   :widths: 14 20 12 24 14 16

   * - Level
     - Instances
     - Own cells
     - SRAMs
     - Signal layers
     - IR drop share
   * - ``binner``
     - 1
     - 37,735
     - 64x256, 2048x39
     - M2 to M7
     - 2.5%
   * - ``bin_slice``
     - ``u_slice0`` to ``u_slice3``
     - 25,440
     - four 256x64
     - M2 to M6
     - 0.5%

1.1 Sizes
---------

The first plan estimated 21,000 cells a slice and 16,000 for the top's own
logic. The measured counts of the frozen design are listed in the table below,
by stage of the flow (run 041). They count standard cells other than fill,
decap and tap cells, and leave out the SRAMs and, at the top, the slices.

.. list-table:: Cell counts by stage
   :header-rows: 1
   :widths: 16 12 14 14 14 14 16

   * - Level
     - Planned
     - Synthesized
     - Placed
     - Clock tree
     - Routed
     - Flip-flops
   * - ``bin_slice``
     - 21,000
     - 21,155
     - 21,036
     - 25,215
     - 25,440
     - 4,377
   * - ``binner``
     - 16,000
     - 31,259
     - 32,617
     - 36,883
     - 37,735
     - 7,370

The slice came out at its estimate, with ``TILES_PER_CYCLE`` at 4. The top came
out at nearly twice its estimate, because the estimate sized the top by its
datapath and not by its registers: the top holds 7,370 flip-flops, a quarter
of its cells, and ASAP7 has no flip-flop with an enable, so every register
that holds its value takes a select gate as well. No function was cut or
added to move the count.

From synthesis to placement the slice gains its 210 spare cells and loses
329 others in repair, and the top gains 1,358 cells of slew and setup
repair. The clock tree stage adds the tree and the repair after it: 277
clock buffers, 3,664 hold buffers and 238 other cells in the slice, and 505,
2,639 and 1,122 at the top. The routed stages add the
repair of slew, load and hold on the extracted wires (225 cells in the slice
and 852 at the top).

The top's units are listed in the table below, from a synthesis that keeps
each module apart (``make unit-sizes``). Its total (29,882) is below the flat
netlist's, which also holds the buffers and tie cells that the flow inserts
after mapping.

.. list-table:: Top-level cells by unit
   :header-rows: 1
   :widths: 20 10 10 60

   * - Unit
     - Cells
     - Flip-flops
     - What makes it large
   * - ``bin_prim_ids``
     - 6,273
     - 1,448
     - The buffer of 32 primitive IDs of 32 bits with their indices and
       batch closes, the packing register of four IDs, and the read selection
       over the buffer
   * - ``bin_tail_update``
     - 5,254
     - 1,104
     - The tail-update pipeline with its forwarding compare, the block
       counter, and the four-write queue to the AXI issue, which takes two
       writes in one cycle
   * - ``bin_drain_merge``
     - 3,890
     - 800
     - One registered drain beat from each of the four slices, the
       round-robin merge, the per-slice batch counters and the frame-end
       queue of eight
   * - ``bin_cdc``
     - 3,101
     - 717
     - The clk side of the register crossing: the shadow configuration, the
       error and event counters, and the read-data selection
   * - ``bin_axi_write``
     - 2,742
     - 621
     - The issue queue and output register of 128-bit writes with their
       addresses, response counting, and the state of the two L2 sets
   * - ``bin_state_table``
     - 2,200
     - 388
     - The written flag and use count of each of the 64 slots, and the
       staging of the state word
   * - ``bin_broadcast``
     - 1,879
     - 745
     - Two copies of the broadcast register (state word, box, index), one
       for each trunk, the batch numbering and the slice credits
   * - ``bin_apb_regs``
     - 1,733
     - 410
     - The APB slave and the pclk master copy of the configuration
   * - ``bin_return_pipe``
     - 1,728
     - 864
     - Three register banks of the 288-bit return bus
   * - ``bin_geom_in``
     - 1,054
     - 261
     - The 128-bit geometry port register and the held first beat of a
       state packet
   * - Others
     - 28
     - 12
     - Synchronizers, clock gates and the top module's own cells

The slice's units, from the same run, are the mask update (8,468 cells),
the input queue (3,404, of which 1,827 flip-flops), the footprint (3,426),
the drain (3,306) and the tile test (1,979).

1.2 Units
---------

The units are listed in the table below, in data-flow order.

.. list-table:: Units
   :header-rows: 1
   :widths: 24 12 64

   * - Unit
     - Level
     - Function
   * - ``bin_geom_in``
     - top
     - Geometry port register, beat decode, ``geom_ready``
   * - ``bin_state_table``
     - top
     - 64x256 state table, written flags, slot use counts
   * - ``bin_broadcast``
     - top
     - Batch numbering, slice credits, broadcast registers
   * - ``bin_slice_in``
     - slice
     - Six-word credited input queue
   * - ``bin_footprint``
     - slice
     - Clipping and tile ranges of the box and the discard rectangles
   * - ``bin_tile_test``
     - slice
     - Tile walk, ``TILES_PER_CYCLE`` tiles a cycle, bank queues
   * - ``bin_bin_update``
     - slice
     - Read-modify-write of the bin masks, touched bits, buffer swap
   * - ``bin_drain``
     - slice
     - Drain of the closed buffer in tile order
   * - ``bin_drain_merge``
     - top
     - Round-robin merge of the four drains, frame boundaries
   * - ``bin_tail_update``
     - top
     - Tail table, block allocation, entry and link writes, sweep
   * - ``bin_prim_ids``
     - top
     - Primitive ID buffer and primitive-table writes
   * - ``bin_axi_write``
     - top
     - AXI4 write issue, write responses, L2 set control
   * - ``bin_apb_regs``
     - top
     - APB slave, master copy of the configuration (pclk)
   * - ``bin_cdc``
     - top
     - Register crossing, shadow configuration, counters (clk)
   * - ``bin_return_pipe``
     - top
     - Three register banks of the 288-bit return bus
   * - ``bin_sync``
     - both
     - Two-stage synchronizer wrapper
   * - ``bin_clock_gate``
     - both
     - Clock gate wrapper with test enable
   * - ``bin_sram_mask``, ``bin_sram_state``, ``bin_sram_tail``
     - both
     - SRAM wrappers

2. Clocks, resets and modes
===========================

2.1 Clocks and modes
--------------------

The clocks are listed in the table below. Both clock ports are on the south
edge.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 943 ps
     - 10 ns
     - All but the APB side, slices included
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB side, asynchronous to clk

Timing uses 28 ps setup and 8 ps hold uncertainty and 5% OCV, early and late.
Setup and hold are signed off at SS (0.63 V, 100 C) and hold also at FF. The
SRAMs have typical views only and carry a 10% derate. In ``func`` ``scan_en`` is
held at 0 at the port. In ``shift`` both clocks run at 10 ns, the scan
flip-flops' SE pins are held at 1, and ``scan_en`` is a signal with the scan
ports' budget: OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so a case at the port would leave the registers behind
the clock gates untimed.

2.2 Port budgets
----------------

Budgets count from the mean clock arrival at the port registers. The top's
budgets are the specification's and are listed in the table below.

.. list-table:: Top port budgets (func)
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Input
     - Output
     - Edge
   * - ``geom_*``
     - 380 ps
     - 380 ps
     - south
   * - ``axi_*``
     - 470 ps
     - 470 ps
     - north
   * - ``ret_in``, ``ret_out``
     - 425 ps
     - 425 ps
     - west, east
   * - ``apb_*``
     - 5 ns
     - 5 ns
     - south, on pclk

The slice's budgets are derived from the top floorplan. The longest top route
to a slice pin runs from the broadcast registers at the south centre to slice
0's south edge, about 190 um, and the drain of slice 0 runs as far to the
centre column. At about 60 ps for each 100 um of buffered M5 and M6 wire, and
with 60 ps of clock-to-output and 100 ps of margin for OCV and routing detours,
the top needs about 275 ps. Each slice port is therefore given 450 ps outside
the slice, which leaves 465 ps inside it, after uncertainty, for one level of
logic and the wire to the first or from the last register. ``rst_n`` and
``cfg_*`` get the same budget, since they come from top registers too.

.. list-table:: Slice port budgets (func)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input
     - Output
     - Source or sink at the top
   * - ``bcast_*``, ``rst_n``, ``cfg_*``
     - 450 ps
     -
     - Broadcast and reset registers
   * - ``drain_ready``
     - 450 ps
     -
     - Merge register
   * - ``bcast_credit``, ``drain_*``
     -
     - 450 ps
     - Credit and merge registers

Scan ports have 5 ns budgets in ``shift`` at both levels. The top's ``pclk``
registers form one chain on scan port 7, whose ports are timed on ``pclk``
with half its period. Every other chain is timed on ``clk``.

2.3 Resets
----------

Both resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer (``bin_sync``), and every other register has a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. The
top drives each slice's ``rst_n`` from a register of its own, and the top's own
logic from a register at the same stage, so that the slices and the top leave
reset in the same cycle. What each reset clears, what the other domain sees
and each reset's minimum length are given in the Interface document,
section 7.3.

3. Top input and broadcast
==========================

3.1 Pipeline
------------

The input pipeline is listed in the table below. A beat is accepted in cycle
-1 (the cycle of its transfer).

.. list-table:: Input pipeline
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - ``bin_geom_in`` holds the beat. A primitive's slot addresses the state
       table; a second state beat whose slot is free writes it.
   * - 1
     - The state word leaves the SRAM. ``bin_broadcast`` adds the batch index
       and close flag, and registers the word in two copies, one for the
       west trunk (slices 0 and 1) and one for the east trunk (slices 2 and 3).
   * - 2
     - The slice input register of each slice takes the word.

An accepted primitive therefore reaches the slice input registers at the third
clock edge after its transfer, within the limit of five cycles. No stage after
acceptance ever stalls. The single-port state table is never read and written
in one cycle, because each beat uses it at most once, in cycle 0, and
``geom_ready`` is 0 in the cycle after a second state beat.

3.2 Credits
-----------

``bin_broadcast`` keeps a credit counter for each slice, six at reset, taken
when a word is sent and returned by the slice's ``bcast_credit``. The credit
loop is the acceptance, three stages to the slice queue, the pop, the credit
register in the slice and the top's credit register, about eight cycles, so
six words sustain one word every two cycles with room for close-only words.
``geom_ready`` is registered and is computed from the counters less the words
that may still be accepted before it falls.

3.3 Slot lifetime
-----------------

``bin_state_table`` keeps, for each of the 64 slots, a written flag and a count
of primitives that named the slot and have not yet been taken from every
slice's input queue. The count rises when a primitive is accepted and falls
when the slowest slice pops that primitive. A small queue holds the slot of
each word in flight for that purpose. It holds one entry for every word sent,
close-only words included with no slot, and has one place for each credit. An
entry leaves the queue, and the count of its slot falls, once the last slice's
credit for it has been registered and counted, about three cycles after the
pop. An entry is never freed later than the credit that it stands for is
returned to the credit counter, so six places serve six credits. A slot is free
when its count is zero, and a state packet that waits for its slot is written
in the first cycle in which the count is zero. A
count, unlike a sequence number, never wraps, so a slot that was last used long
ago is always free.

4. Slice
========

4.1 Coordinates
---------------

Slice ``s`` has column parity ``sx = s mod 2`` and row parity ``sy = s div 2``.
Its local tile ``(lx, ly)`` is global tile ``(2*lx+sx, 2*ly+sy)``, with local
index ``n = ly*ceil(W/2) + lx``. Bank ``n mod 2`` holds the tile's mask at
address ``n div 2`` of the buffer's 256x64.

4.2 Footprint
-------------

``bin_footprint`` computes, over a few pipeline stages:

- the clipped box ``B`` (Interface, section 4.2), from the box, the screen and,
  when ``bcast_state_ok`` is 1, the scissor;
- the candidate global tile range ``tx`` from ``B.x0 div 32`` to ``B.x1 div 32``,
  and likewise ``ty``;
- for each enabled rectangle ``R`` in exclusive mode, the range of tiles whose
  part of ``B`` lies inside ``R``: low end ``tx_lo`` if ``B.x0 >= R.x0``, else
  ``ceil(R.x0/32)``; high end ``tx_hi`` if ``B.x1 <= R.x1``, else
  ``floor((R.x1+1)/32) - 1``; likewise in y;
- for each enabled rectangle in inclusive mode, the tiles that overlap
  ``B`` intersected with ``R``, or an empty range.

Each global range ``[a, b]`` becomes the local range from
``ceil((a-sx)/2)`` to ``floor((b-sx)/2)``. Exclusive ends run from -1 to 128 in
global tiles and from -1 to 64 in local tiles, so local ends are held as 8-bit
signed values. Each later tile test is then a set of compares on local tile
coordinates.

4.3 Tile walk
-------------

``bin_tile_test`` walks the local range row by row, ``TILES_PER_CYCLE`` tiles a
cycle. A tile is kept in exclusive mode unless it lies in one enabled
rectangle's range in both x and y, and in inclusive mode if it lies in some
enabled rectangle's range in both. Kept tiles go to a queue for each bank, and
a full queue stops the walk. A primitive whose range is empty takes one cycle.
A close flag follows the primitive's last tile.

Sections 4.2 and 4.3 describe the frozen revision, in which every rectangle
takes the set's mode. Section 12 gives the ECO revision's changes for one
mode per rectangle.

4.4 Mask update
---------------

``bin_bin_update`` runs one read-modify-write engine for each bank of the fill
buffer. A touched bit for each tile and buffer (1,024 flip-flops) marks a mask
as live. The first touch of a tile in a batch writes the single bit in one
cycle. A later touch reads in one cycle and writes the OR in the next. A touch
of the tile that the engine is already updating is merged into the pending
write, so a run of touches of one tile costs one cycle each. The engine also
keeps the word that it wrote last, and a later touch of that tile ORs into the
kept word without a read. Every write therefore either sets a single bit (a
first touch) or keeps every bit that the word holds, and within a batch no
update reads the word that its port wrote last. A bank keeps one tile a cycle
on first touches and on runs of one tile, and one every two cycles otherwise.
``TILES_PER_CYCLE`` speeds the walk over tiles that the test drops, which cost
no SRAM access.

When a close flag has passed both engines, the buffers swap, provided that
``bin_drain`` has finished the other buffer; otherwise binning waits.

4.5 Drain
---------

``bin_drain`` searches the closed buffer's touched bits in index order, 32
tiles at a time, reads each mask, and clears each group's bits as it fetches
them. Its output queue holds three beats, so it sends three beats in four
cycles with ``drain_ready`` held at 1, more than the tail update's one entry
every two cycles.
Every closed batch ends with exactly one beat with ``drain_last`` 1, which
carries the last entry, or a zero mask at tile 0 if the slice kept no tile.

5. Top drain and L2 lists
=========================

5.1 Merge and frames
--------------------

``bin_drain_merge`` takes beats round robin from the four slices. A tile's
beats leave one slice in batch order, so every list is in primitive order. The
merge counts each slice's drained batches, which numbers its entries without a
batch field. Zero masks are counted and dropped.

Each flush pushes the frame's batch count onto a frame-end queue of eight.
When a slice has sent the last beat of the frame's last batch, its
``drain_ready`` stays 0. When all four have, and the tail update is empty, the
sweep starts. When it has been issued, the queue pops and the slices resume.

5.2 Tail update
---------------

``bin_tail_update`` alternates read and write cycles on the single-port
2048x39 tail table, so it takes one entry every two cycles. The tail word holds
the last block (bits 23:0) and the entry count of that block (27:24); a cleared
word is an empty list. The pipeline is listed in the table below for entry
``e`` read in cycle ``t``.

.. list-table:: Tail update pipeline
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - ``t``
     - Read the tail word of list ``L``.
   * - ``t+1``
     - Take the read word, or the previous entry's new word if it is for the
       same list (forwarding), compute the slot, the new word and, if the
       block is full, the new block from the shared counter. The previous
       entry's word is written in this cycle.
   * - ``t+2``
     - The next entry's read.
   * - ``t+3``
     - Write the new word. Issue the entry write, and first the link write if
       a block was taken, to ``bin_axi_write``.

The write queue to ``bin_axi_write`` holds four writes and takes two in one
cycle, the link first. The pipeline reads a new entry only when the queue can
take two more writes beyond those that the computed entry has still to issue,
so a stall never leaves a computed entry without room. That is the only stall.
When a new block is needed and the shared counter has reached
``POOL_BLOCKS``, neither the link nor the entry is written, the tail word is
unchanged, and the counter does not advance. The Murphi model of this pipeline
(Protocol models, section 6.1) found that a room test of two writes alone
overflows the queue when an entry that takes a block is followed by a read
while the AXI port stalls.

5.3 Sweep and start-up clear
----------------------------

The sweep reads the tail words of lists ``2j`` and ``2j+1``, writes each back
as zero, and issues one beat of the list-end table, so it takes about 4,100
cycles. The same clear runs after ``rst_n``, without the writes to L2.

5.4 Primitive IDs
-----------------

``bin_prim_ids`` takes each accepted primitive's ID, index and batch close from
the broadcast, packs four IDs to a beat and writes the primitive table. Its
buffer holds 32 IDs. ``bin_geom_in`` accepts a primitive only while at least
eight entries are free, which covers the IDs still in the pipeline, so an ID
is never lost however long the L2 stalls. Packed beats also wait in the
packing register and in ``bin_axi_write``'s issue queue and output register,
so at most 48 primitives are accepted after the L2 stops taking writes.

5.5 AXI issue and sets
----------------------

``bin_axi_write`` takes list writes (entries, links, list ends) and
primitive-table beats round robin, drives one write at a time, and counts
responses. It keeps the state of the two L2 sets (Interface, section 5.1),
holds each source at its frame's first write until the set is its own, and
decides when a frame is done: at the cycle when both the sweep and the
frame's last primitive beat have been issued it notes the number of writes
issued, and the frame is done when that many responses have returned.

6. Throughput
=============

On small triangles each slice bins at most one tile a primitive, and the bank
engines keep one tile every two cycles even in the worst case, so the slices
sustain one primitive every two cycles: 530 million a second at 943 ps. The
single-port tail table takes one entry every two cycles, which is 64 entries
in the 128 cycles of a batch. The rate therefore holds while a batch yields at
most 64 list entries, which a mesh of small triangles meets. Scattered
triangles that share no tiles yield more, about 95 entries a batch for 8x8
pixel ones, and run at about 357 million a second. No design with one
single-port tail table can do better. A primitive whose 512 tiles in a slice
the test drops takes about 512/``TILES_PER_CYCLE`` + 15 cycles.

7. Memories
===========

The SRAMs are the kit's fakeram macros, listed in the table below. Each has all
pins on its west edge on M4 and obstructs M1 to M4, so only R0 and MY are legal
orientations. Their Liberty is typical only (218 ps clock to output, 50 ps
setup and hold), so they carry a 10% derate, and every figure that rests on
them is an estimate. Each sits behind a wrapper, and the bench uses a
simulation model of the project's own that writes plainly, since the kit's
model ORs writes into the old word. Each model returns an unknown word after
a cycle without an access, as the kit's model of the 256x64 does, so that
the bench fails a design that relies on a macro holding its output while
idle. Three deliberate faults, one for each macro type, rely on that: the
drain taking a mask a cycle late after an idle cycle, and the state and
tail tables' wrappers skipping a read of the word read last. The mask
model's checks of the mask update (section 4.4) start once the port has
been idle for 16 cycles, and a run in which they never started fails; a
fourth fault, a mask port that reads at every idle cycle, shows it. The
sign-off command's faults check plants each fault in a copy of the project
and requires the bench to fail.

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 22 14 16 12 18

   * - Use
     - Macro
     - Words x bits
     - Size (um)
     - Count
     - Power (IR)
   * - Bin masks
     - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42.0
     - 16
     - 3 mW each
   * - State table
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.8
     - 1
     - 4 mW
   * - Tail table
     - ``fakeram7_2048x39``
     - 2048 x 39
     - 20.33 x 166.6
     - 1
     - 6 mW

8. Floorplan
============

The floorplan follows the data flow south to north. The die is about 442 by 221
um. The four slices stand in a row, about 76 by 165 um each, with plain 12 um
channels between slices 0 and 1 and between slices 2 and 3. A centre column
about 110 um wide between slices 1 and 2 holds the tail table (MY, pins east)
along its west side, the merge, tail update and AXI logic beside it, the state
table (R0, pins west) at its south end, and the AXI pins above. A south band
about 24 um high carries the geometry and APB logic at the centre and the
broadcast trunks to the four south edges. A north band about 26 um high
carries the drains to the centre column and the return bus, whose three
register banks stand in the band's middle, between x = 80 and 300 um, where
the register tree is dense.
The top routes over the slices only on M7, north to south.

In the slice, two masks sit in a column on each side (MY on the west, R0 on the
east, pins facing the middle) in the north 88 um, the update and drain logic
between them, and the input queue, footprint and tile test in the rest to the
south. About 1% of the slice's cells are spare gates and flip-flops spread
over the tile-test area.

The outline of each level is derived at the floorplan from the synthesized
netlist and fixed at RTL freeze (section 10). The slice keeps the plan's
height of 165 um. Its width follows from the scan netlist's cell area
(3,233 um2) grown by 10% for what the flow adds (taps, spares, repair, the
clock tree and the hold buffers of the shift paths) and the four masks
(2,809 um2), at 53% utilization. The two masks of each column stand 0.576 um
apart. The top's height follows from the slices' height and the two bands,
the outline is 2:1, and the centre column takes the width that the four
slices and the two 12 um channels leave, at least 100 um.

The routed outlines are listed in the table below (sign-off runs 029 and
032 of the run table). The top's utilization counts the slices and tables as placed
area.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Die (um)
     - Utilization, routed
     - Plan (um)
   * - ``bin_slice``
     - 75.924 x 165.000
     - 53.7%
     - 76 x 165
   * - ``binner``
     - 439.020 x 219.510 (2:1)
     - 64.2%
     - 442 x 221

The channels between slices 0 and 1 and between slices 2 and 3 are 12 um
wide as drawn in the script, and the centre column is 107.00 um. Each slice's
origin steps from the last by the slice's width and its gap rounded down to
the M5 track pitch, so no channel is wider than drawn.

The outlines at RTL freeze are goals of the locked sign-off limits: a die
area of at most 12,528 um2 for the slice and 96,370 um2 for the top. Every
later change of the design keeps these outlines, the late ECO included.

From RTL freeze the slice's outline and pins stand still. The floorplan
places every pin from ``flow/bin_slice/pins.tcl``, which ``make slice-pins``
writes from a placed slice, and the outline is the frozen 75.924 x 165 um,
which the floorplan checks against the derived width. The top is routed to
these pins, so a later slice run that keeps them keeps the top valid.

9. Power, clock tree and scan
=============================

Cell rails are M1 and M2. Slices and the top's cell area have M5 straps north
to south and M6 straps east to west, and the slices' supply pins are their M6
straps. The top adds M7 straps to reach them, and an M8 and M9 mesh above. The
3% drop limit is shared as 0.5% in the slice and 2.5% at the top.

The top is fed from flip-chip bumps on a 50 um array for each rail, with the
VSS array offset by 25 um in both directions from the VDD array, and a 16 um
pad on each bump. The M8 and M9 straps (1.6 um wide) repeat every 10.8 um, so
every pad lands on at least one strap of its own rail. Sign-off feeds each
rail along every M9 strap of that rail under each of its pads, at points one
strap width apart over the strap's whole overlap with the pad (``make
bumps`` writes the points from the floorplan). Fed at the pad's centre line
alone, a single 1.6 um square took up to 13 mA, and the VSS drop read 2.61%
(run 025); fed over the overlap, the same layout reads 1.51% for VSS and
1.48% for VDD (run 026).

Each slice builds its own tree from its ``clk`` pin at the middle of its south
edge. The top drives the four slice clock pins and its own registers from the
south centre. The tree builder balances a slice pin by the slice model's
earliest and latest register only, which left the slices' registers 31 to
59 ps ahead of the top's at SS in flat timing (run 028). Each slice's timing
view therefore comes with the slice's mean register arrival at its corner,
and the top's clock tree stage puts a chain of buffers beside each slice
clock pin until the slice's mean lies nearest the top's own at SS and FF
(three BUFx4 each in run 031). In the flat design the chain's last buffer
also drives the slice's own clock wire, which the view leaves out, and the
slices then came 25 to 31 ps late at SS. The routed trunk also moves the
slice pins' arrival, which the tree stage does not foresee: in run 034 they
spread over 32.6 ps at SS, against 5.9 ps in run 031, from the same tree.
On the routed and extracted top, the swap stage therefore gives the chain's
buffers the SLVT flavour one at a time, while the slice's registers come
nearer the top's mean at the worse of SS and FF (4 to 10 ps a buffer at SS
in run 035). A flavour only brings a slice earlier, so a slice that the
routed trunk leaves early keeps its chain as built. SRAM clock pins join
the register tree.

The slices' timing views carry no slew limit on their pins. The top's SDC
sets the cells' limit (320 ps at SS) on the whole design, so that the top's
repairs and its sign-off judge the slew at every slice input too: without
it, run 034's long broadcast nets reached the slices' first cells at up to
578.5 ps (run 035). Clock gates with a test enable
(``bin_clock_gate``) gate the broadcast registers and the slice input queue's
entries.

Scan flip-flops replace every flip-flop after synthesis, and chains are
stitched by placement: eight in each slice and eight at the top. No chain
crosses between clk and pclk without a lockup latch, and none ends on a
synchronizer's first stage.

10. RTL freeze
==============

The RTL is frozen at the RTL of commit 70e94f0, after the first routed runs
of both levels and their sign-off runs had been read. A later RTL change
needs a reason from a report, a review or a failing test, and coverage runs
in the landing checks from here on.

The changes since freeze are listed in the table below.

.. list-table:: RTL changes after freeze
   :header-rows: 1
   :widths: 15 40 45

   * - Commit
     - Change
     - Reason
   * - 211ecd1
     - The assertions of eight modules are checked only once the module's
       reset has been seen (a simulation-only flag, which synthesis removes)
     - The gate-level runs of sign-off runs 016 and 017 start from random
       and all-ones states, and the assertions fired in the first cycle,
       before the synchronized reset reached the registers

The second pass (runs 019 to 025) signed off the slice. The third pass
(runs 026 to 030) signed off the top with the slice of run 027, while flat
timing of both levels and the balance of the slices' clocks against the
top's still failed. The fourth pass (runs 031 to 033) rebuilt the top's
clock tree with buffer chains at the slice clock pins (section 9); its top
passes the sign-off command (run 032) and every own check, flat timing and
the balance included. No RTL changed in either pass.

Run 034 built both levels with ``make signoff`` from a clean checkout. The
slice came out identical to run 027 and passed the sign-off command. The
top differed from run 031 from the tree stage on; it missed one pin's slew
at sign-off by 1.5 ps, flat timing by 2.9 ps and the balance of the
slices' registers against the top's by 1.1 ps, so the design is not yet
signed off. Run 035 balanced the slices' clocks by flavour on run 034's
routed top (section 9), and run 036 rebuilt the top with the slew limit on
the whole design; its ECO stage's reroute left 170 routing violations, so
the top at that commit has no layout to sign off. Run 037 routed the top's
ECO again from the global routes of the whole block, and both levels then
passed the sign-off command and every own check, flat timing and the
balance of the slices' clocks included. No RTL changed.

Run 038 added two checks of the mask update to the bench's model of the
mask SRAM (section 4.4), which catch the two mutants that the sign-off
command's runs had left, and made the three SRAM models return an unknown
word after a cycle without an access. Run 039 built both levels with
``make signoff`` from a clean checkout of the commit with those models:
every stage repeated the earlier runs' databases byte for byte, and both
levels passed the sign-off command and every own check. No RTL changed.

Run 040 added the four deliberate faults of section 7 and the mask model's
check that its checks started. The three faults that rely on a held word
passed every bench run with the SRAM models as they were before run 038,
which hold their output, and failed the bench with the present models; the
busy mask port passed without the new check and failed with it. The
sign-off command then ran whole at both levels on run 037's layout, the
faults check included. No RTL and no layout changed.

Run 041 built both levels with ``make signoff`` from a clean checkout on a
replaced build machine; both levels passed the sign-off command and every
own check, with every figure as in runs 039 and 040. No RTL changed.

The frozen design is the one that commit 3210a72 builds: the RTL of
commit 211ecd1 with the scripts, constraints and settings of 3210a72. Later
commits leave every input of its stages as it is, which
``tests/frozen/frozen_inputs.sh`` checks in the landing checks against the
SHA-256 of each stamp input (20 stages, 51 files); the late ECO only adds
files beside them. The ECO starts from the routed and final databases that
``make`` builds from these inputs, whose SHA-256 are listed in the table
below (run 041, by ``sha256sum`` in the build folder; the GDS and SPEF carry
dates and are left out).

.. list-table:: Frozen databases
   :header-rows: 1
   :widths: 34 66

   * - Database
     - SHA-256
   * - ``bin_slice/5_route.odb``
     - ``8edbaf08d0bdecab2bce1c029110de630f562bb6af5201ed86d742340f3b32e6``
   * - ``bin_slice/5_3_eco.odb``, ``5_4_swap.odb``, ``final.odb``
     - ``80dfbb66ff1473b5ea8d78911bd5a9054a0539f498e2d316be27c453bf5fefc4``
   * - ``bin_slice/final.v``
     - ``efcb1a964a3fbd9f51e203aa2042c2372e98f61121a162061b6f417b7bdef5be``
   * - ``binner/5_route.odb``
     - ``59c9631be767fe6c605274cf07401b2990d5a959524e8a0ac70c822fde3643e1``
   * - ``binner/5_3_eco.odb``
     - ``b6e13f4176f133f90bff31e8f5fd7161b135a456dc40bb9d437256552e17d1f3``
   * - ``binner/5_4_swap.odb``, ``final.odb``
     - ``f9a9178e82548bda94e71e5d8fa2d91266de4d97efbf01ca8d8005cafa31cd6c``
   * - ``binner/final.v``
     - ``93b2bbaa4b4e9049a242cd50ebeb9c8237714d322b75d86a0fea80ff13ce6c5c``

The slice's routed ECO and swap stages leave its database unchanged, so
those three stages share one hash. Run 041's record lists every stage's.
Run 043 rebuilt both levels from a clean checkout of a commit with the
ECO's files beside them, and every stage's database and view came out equal
to run 041's.

11. Changes from the plan
=========================

The changes from the first plan, and why they were made, are listed in the
table below.

.. list-table:: Changes
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Two L2 sets, alternating by frame, each released by software
     - Block ``L`` is always list ``L``'s first block, so the next frame would
       overwrite the lists of the frame that the consumer is still reading.
   * - ``drain_ready`` held at each slice's frame end until the sweep
     - A slice that finishes a frame early would otherwise drain the next
       frame's entries into the earlier frame's lists.
   * - Primitive ID buffer space counted in ``geom_ready``
     - IDs have no other back-pressure, and would be lost when the L2 stalls
       while the slices keep returning credits.
   * - Box clipped to the screen before tile indices
     - A box beyond the screen's right or bottom edge would give local indices
       of other tiles.
   * - A use count for each slot instead of a sequence number
     - A sequence number wraps, after which a long-unused slot reads as busy
       and a state packet for it waits forever.
   * - Both discard modes defined, and no enabled rectangle means no test
     - One reading of inclusive mode rejects every tile when no rectangle is
       enabled.
   * - Merged updates of one tile in the bank engine
     - A run of touches of one tile costs one cycle each, which gives margin
       over the 530 million primitives a second of the throughput goal.
   * - The configuration reloaded across the crossing after either reset
     - After a reset of one domain alone, both copies keep the programmed
       configuration.
   * - The slice input register at the third edge, without a bank beside
       each slice
     - The trunk from the centre to the farthest slice pin fits in the slice
       port budget, so the extra stage of the plan is not needed.
   * - The three return banks in the north band's middle (x = 80 to 300 um),
       not at the west edge, centre and east edge
     - At the band's ends the register tree reached the port registers up to
       93 ps after their mean, against a 47 ps window (run 025). In the
       middle all of them arrive within the window (run 030), and each
       bank-to-port wire still fits the 425 ps budget.
   * - A chain of buffers beside each slice clock pin, in place of a spine
       sized by the slices' insertion delay alone
     - The tree builder sized the slices' branches by the slice model's
       earliest and latest register, and the slices' registers arrived 31
       to 59 ps ahead of the top's (run 028, flat, SS); with the chains they
       arrive within 21 ps at SS and FF (run 031).

12. Late ECO: one discard mode per rectangle
============================================

12.1 Function
-------------

The ECO gives each discard rectangle its own inclusive or exclusive mode,
from state-word bits 255:251 (Interface, sections 3.3 and 4.3). It changes
only the slice. The top already carries bits 255:251 unchanged to every
slice pin, so its RTL stays as frozen. A state word with bit 255 at 0 bins
exactly as in the frozen design.

The frozen RTL, bench, model and scripts stay as they are, so that ``make``
rebuilds the frozen databases. The changes are patches in ``eco/`` (RTL,
model and bench), which ``make eco-sources`` applies to a copy of the
sources under ``build/eco/src``. The ECO is a stage on the frozen routed
database of each level, with its own sign-off configurations
(``signoff/bin_slice_eco.toml`` and ``signoff/binner_eco.toml``).

12.2 Why two passes
-------------------

In the frozen netlist all four rectangles read one mode register,
``u_footprint.clip_inclusive``. Its fan-out holds 1,088 cells of the
rectangle logic, and 124 of them, the selection of box edges by mode, are
shared by the four rectangles. Giving each rectangle its own mode in place
changes 1,012 instances, 3.98% of the slice (run 044).

The ECO therefore leaves the rectangle logic as it is, working in one mode
at a time. A set whose enabled rectangles have both modes (a mixed set)
takes two passes through it: the first in the mode opposite to rectangle
0's, the second in rectangle 0's. The clip stage holds the word for the
second pass, whose flag is a register, so the stage advance reads no data.
The
range registers of rectangles 1 to 3 load only in the pass of their own
mode, by an enable of their own. Rectangle 0 loads in both passes, and the
second one stays. A primitive of a mixed set therefore takes the footprint
stage two cycles, one bubble more than another primitive, which is the rate
of one primitive every two cycles of the throughput goal with no margin.
Every other set takes one pass in the mode of its enabled rectangles, as
before.

A clock gate for each of the three rectangles' range registers serves as
well in the RTL, but it delays their clock by about 27 ps at FF, and 29 of
their scan inputs, which come from flip-flops on the register tree, then
miss hold by up to 22.6 ps (Design review, finding E2). With a two-cycle
tile test besides, it changed more of the netlist than the enables do
(run 044).

12.3 RTL change by unit
-----------------------

The change is listed by unit in the table below, with the new flip-flops
exactly and the netlist change as run 044 found it.

.. list-table:: ECO change by unit
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Change
     - New flip-flops
   * - ``bin_slice_in``
     - The four modes are formed from bits 255 to 251 and 244 ahead of the
       input register. Rectangle 0's mode takes the queue lane of bit 244,
       and rectangles 1 to 3 take three new lanes in the input register and
       in each of the five entries, on the existing gated clocks.
     - 18
   * - ``bin_footprint``
     - Mixed-set detection, the pass flag, the pass mode in
       ``clip_inclusive``, the stage advance held for a first pass, and
       ``range_valid``; the modes of rectangles 1 to 3 at the clip and range
       stages, the flag that an inclusive rectangle is enabled, and the load
       enables of the 93 range flip-flops of rectangles 1 to 3 (bit 7 of
       each low bound is constant and has none).
     - 9
   * - ``bin_tile_test``
     - The keep decision of each of the four tiles a cycle: inside an
       enabled inclusive rectangle, if any, and inside no exclusive one.
     - 0

12.4 Layout
-----------

New cells are placed beside their loads and drivers, and no frozen cell
moves. The queue's new lanes stand among the input queue's flip-flops in
the south 40 um of the slice, and the footprint and tile-test gates among
those units' cells between y = 5 and 53 um. The 210 spare cells stand in
the tile-test area (y = 42 to 114 um) and serve gates that fall near them.

New flip-flops are scan flip-flops. The eight chains hold 542 or 543
flip-flops at freeze (the 35 spare flip-flops are on none). Each chain takes
three or four of the 27 new flip-flops, and only the shortest chains of the
new flip-flop's clock port take one, so that the chains stay within one of
each other. Each new flip-flop takes its clock from the leaf net that clocks
its nearest flip-flop of the same clock domain: the input register's and
each entry's gated clock for the queue lanes, the register tree for the
footprint. No clock gate is added and no frozen flip-flop changes its clock.

A new flip-flop may break any link of those chains. The 12 links that add
the least wire are tried in that order, and the flip-flop takes the first
whose two new stitches meet the hold target at FF without a buffer. Where
none does, it takes the one with the best hold, and hold repair buffers it.
The stitches are timed with the clock tree's estimated wire and none on the
tried links. A gated queue lane's clock arrives up to about 15 ps away from
that of the neighbouring footprint flip-flops, so the nearest link is often
not the one that meets hold.

Only nets whose pins change are rerouted: the new nets, the nets of rewired
pins, and the leaf clock nets that gain a sink. The outline and every pin
stay exactly as frozen. The newly read pins ``bcast_state[255:251]`` have
the 450 ps input budget of the other broadcast pins. At the top they are
reached at most 322 ps after the broadcast register's clock in all four
placements, and the slice's input paths have at least 311 ps of setup slack
at SS, so the mode selection ahead of the input register fits (Design
review, section 2).

The new and changed paths are repaired at placement, with the changed nets
estimated from their Steiner trees and every other net read from the frozen
extraction. The steps below are taken in order, each only on paths still
under the target, and each one cheaper in changed instances than the next.

1. New cells are sized, with every frozen cell fixed.
2. A frozen gate whose net gained new loads, on a path through its output
   under the target, drives the new loads from a copy of its own placed
   beside it. The frozen loads keep their net, and the copy is one added
   instance. A frozen flip-flop drives its new loads through a buffer of
   their own. Buffering the net instead moves frozen loads behind the
   buffer, and each moved load is a rewired instance.
3. Changed nets are buffered and their loads split. The net of a frozen
   driver that gained no load is left as it is.
4. Cells on the paths still short, frozen ones included, take the SLVT
   flavour of their footprint, which keeps their place and wires. No
   frozen cell changes size.
5. Hold is repaired with buffers on changed and new nets.

A new load of a frozen flip-flop's output joins the net of the
flip-flop's first buffer where that drives nearer to it, since the single
scan flip-flop flavour is weak and its own net feeds frozen paths. After
routing, the ECO slice is extracted, and cells on any path still under the
swap margin at SS take the SLVT flavour too.

The targets follow from the sign-off bars and from how the placement
stage's own timing of an endpoint compares with the same endpoint
extracted after routing. The comparison takes the endpoints within 30 ps
of the worst extracted slack, and uses the 95th percentile of the amount
by which the placement stage read better. It was measured on the first
layout with the present steps (run 047), in which that amount was 6.2 ps
for setup at SS and 5.2 ps for hold at FF.

.. list-table:: Repair targets of the ECO slice
   :header-rows: 1
   :widths: 30 12 58

   * - Target
     - Value
     - Derivation
   * - Setup at placement, SS
     - 7 ps
     - Sign-off bar of 0 ps (the constraints' 28 ps uncertainty and 5%
       derate included) plus the 6.2 ps guard band, rounded up
   * - Hold at placement, FF
     - 15 ps
     - The slice's own hold margin of 9 ps, since hold inside a slice
       read about 8 ps worse in flat timing than alone (run 023), plus the
       5.2 ps guard band, rounded up to 6 ps
   * - Flavour swap after routing, SS
     - 2 ps
     - Flat timing of both levels read the ECO's worst setup path 1.4 ps
       below the slice alone (run 045)
   * - Stitch hold at placement, FF
     - 15 ps
     - As hold at placement

The earlier targets were 20 ps of setup and 23 ps of hold. The 23 ps
included a 14 ps allowance measured while the stage timed changed nets with
no wire (run 044), and release 1.0's 77 hold buffers were all on scan
links, 32 of them on frozen links that already met the slice's margin.

At the top the RTL does not change. Its ECO reads the ECO slice's views, in
which ``bcast_state[255:251]`` gain setup and hold arcs, and repairs only
what those arcs call for, hold or drive on the wires to those pins, without
a full reroute.

12.5 Size
---------

An instance is a standard cell or macro other than a fill, decap or tap cell
(the slice has 25,444 at freeze), and the ECO's limit of 2% is 508 instances
added, removed, resized, spare cells connected and cells rewired together.
The change that ``flow/eco/netlist_patch.py`` finds and proves for this RTL
adds 208, removes 21 and rewires 287 instances: 516, 2.03% (run 044). The
layout stage adds 175 more (run 047), so that the ECO slice differs from the
frozen one in 691 instances, 2.72%. Its additions are 38 copies and buffers
for new loads, 40 repair and 7 port and scan-enable buffers, 47 flavour
swaps and 43 rewired cells, and ``make eco-breakdown`` lists each by cause.
Release 1.0's layout stage added 443 (959, 3.77%, run 045).

The target is missed. The change list alone is over it, so no layout stage
can meet it. Three RTL forms were tried (in place, two passes with
enables, two passes with clock gates and a two-cycle tile test), and the
best stays listed as open with its cause: the keep logic of the tile test,
for which the frozen netlist has no net of one rectangle's hit, and the load
selection of the 93 range flip-flops, which synthesis merged with the lift
of each bound.
