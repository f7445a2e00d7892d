.. ============================================================================
.. models.rst  Murphi models of the slot and tail protocols
.. ============================================================================

==========================================
Maryport-BIN tile binner: protocol models
==========================================

1. Overview
===========

Two explicit-state models check the two places where the binner's rules let
requests meet on one resource: the slot protocol between the geometry input,
the state table, the broadcast and the slices (Specification, section 3.3),
and the tail update pipeline (Specification, section 5.2). Both are written in
Murphi and checked with Rumur. ``make -C model/murphi`` generates the
verifiers, compiles them and runs them, with all output in ``build/model``.

The models are listed in the table below.

.. list-table:: Models
   :header-rows: 1
   :widths: 24 18 58

   * - File
     - Style
     - Agents or stages
   * - ``slot_protocol.m``
     - Messages, any interleaving
     - Geometry source, ``bin_geom_in``, state table with use counts and
       in-flight slot queue, broadcast with credits, slices
   * - ``tail_update.m``
     - One rule firing per clk cycle
     - Entry source, tail table, read and compute stages, shared block
       counter, write queue, AXI port, L2 pool

2. Running the models
=====================

The make targets are listed in the table below. The generator is given four
threads, since a Rumur verifier takes its thread count when it is generated.
The C is compiled with ``cc -O2 -mcx16``. Rumur comes from the Debian package
``rumur``, which the Makefile expects on ``PATH``.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Run
   * - ``all``
     - Both models at the smallest size and at the wider size
   * - ``slot_protocol``, ``tail_update``
     - One model at the smallest size
   * - ``wide``
     - Both models at the wider size
   * - ``counterexamples``
     - The two fault variants of section 6; each passes only when its
       verifier stops on the expected check
   * - ``clean``
     - Removes the output folder

The output folder is set with ``OUT`` (default ``../../build/model``, relative
to ``model/murphi``). Each run leaves ``NAME.m``, ``NAME.c``, ``NAME.bin`` and
``NAME.log`` there, and the log holds the cover counts, the result, the state
count and the wall time.

3. Slot protocol model
======================

3.1 Contents
------------

The model holds the stream as the source sends it and each agent's state,
and moves a beat or word one agent further in each rule. Its agents and the
messages between them are listed in the table below.

.. list-table:: Agents and messages
   :header-rows: 1
   :widths: 22 78

   * - Agent
     - State and messages
   * - Source
     - Sends a primitive naming a slot, a state packet for a slot, or a
       flush, whenever ``geom_ready`` is 1. Keeps the latest version of each
       slot in stream order, which every primitive carries as its expected
       version.
   * - ``bin_geom_in``
     - Two beats, in order. No beat is accepted behind a state packet, which
       stands for the ``geom_ready`` bubble after a second beat and the wait
       for a slot in use.
   * - State table
     - Version of each slot (0 is unwritten), use count of each slot, the
       in-flight slot queue with one entry per word, and a count of credits
       seen from each slice. Takes a primitive (reads the version), a flush
       (close-only word) or a state packet (state write, written at once or
       marked waiting). Sends slot free to a waiting packet when the count of
       its slot reaches zero.
   * - Broadcast
     - One word register and a credit counter per slice. Sends each word to
       every slice queue at once; a full queue there is an error.
   * - Slices
     - Input queue per slice. Pop a word at any time and send slice progress
       (pop and credit) to the top.

A credit is taken from every slice when a word is accepted. When the top
counts a slice's progress message it returns the credit, and when every slice
has been counted for the oldest entry of the in-flight queue, the entry leaves
and the use count of its slot falls.

3.2 Size
--------

The sizes are listed in the table below. Two slots, two slices and two words
of queue are the smallest at which a state packet can wait on a slot that one
slice has popped and the other has not, while the other slot is in use.

.. list-table:: Slot model sizes
   :header-rows: 1
   :widths: 34 22 22 22

   * - Parameter
     - Smallest
     - Wider
     - Design
   * - Slots
     - 2
     - 2
     - 64
   * - Slices
     - 2
     - 3
     - 4
   * - Slice queue and credits
     - 2
     - 3
     - 6
   * - Primitives in a batch
     - 2
     - 2
     - 64
   * - State packets per slot
     - 2
     - 2
     - unbounded
   * - Primitives and flushes
     - unbounded
     - unbounded
     - unbounded

3.3 Checks
----------

The checks are listed in the table below.

.. list-table:: Slot model checks
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Condition
   * - Ownership
     - A state write never lands while a primitive that named the slot is in
       the broadcast register or in any slice queue.
   * - Data
     - Each popped primitive carries the version of the latest state packet
       for its slot before it in the stream, or 0 for an unwritten slot.
       State packets for a slot are written in stream order.
   * - Order
     - Each slice pops words in stream order (sequence number per word).
   * - Credits
     - No credit is taken below zero or returned above the queue depth, and
       credits plus words owed to a slice always equal the depth.
   * - Queues
     - No slice queue, in-flight slot queue or ``bin_geom_in`` overflow.
       Each slot's use count equals its entries in the in-flight queue.
   * - Messages
     - A progress message for a word that is not in flight, a slot free with
       no packet waiting and a second slot free are errors.
   * - Progress
     - From every state, a state with ``geom_ready`` 1 is reachable.

Four covers confirm that the collisions happen: a packet that waits for its
slot, a packet that waits on a primitive already popped by every slice but not
yet credited, a close-only word in flight, and a slice with no credit left.

3.4 Left out
------------

The model leaves out the first beat of a state packet and stray beats (a
packet is its second beat), the primitive ID buffer and the frame-end queue
in ``geom_ready``, the close flag on a batch's last primitive, the state word
beyond its version, the reset, and binning and drain behind the slice queues,
which the nondeterministic pop covers. Steps interleave rather than share a
clock, so two events in one cycle are not modelled; section 7 gives the one
case where that matters.

4. Tail update model
====================

4.1 Contents
------------

Each firing of the single rule is one clk cycle of the whole pipeline. The
registers follow the table of the Specification, section 5.2, and are listed
in the table below.

.. list-table:: Tail update state
   :header-rows: 1
   :widths: 22 78

   * - State
     - Function
   * - Phase
     - Read and write cycles alternate from reset, whether or not an entry
       is present.
   * - Offer
     - The entry presented by the source; held until it is read.
   * - Read stage
     - The entry read in the last read cycle, and the tail table's output.
   * - Computed stage
     - The entry computed in the last write cycle: new tail word, entry
       block and slot, link block, writes to issue (0, 1 or 2).
   * - Block counter
     - Shared counter, from the number of lists up to ``POOL_BLOCKS``.
   * - Write queue
     - Four writes in order. The AXI port takes the head or stalls it in
       any cycle.
   * - L2 pool
     - Entry slots and link slots that have landed, and the blocks handed
       out.
   * - Reference
     - The rule of the Interface, section 5.2, applied to each entry at
       arrival: expected list contents, tail words and dropped entries.

In a write cycle the computed entry writes its tail word and issues its
writes, the link first, and the read entry is computed from the table output
or, when the computed entry is for the same list, from its new word. In a
read cycle the offered entry is read if the room test passes. ``POOL_BLOCKS``
is chosen at reset from 1 to the largest pool, so a pool that does not cover
the first blocks is checked too.

4.2 Size
--------

The sizes are listed in the table below. Blocks hold two entry slots and a
link instead of 15 and a link, and further blocks start at the number of lists
instead of 2048.

.. list-table:: Tail model sizes
   :header-rows: 1
   :widths: 34 22 22 22

   * - Parameter
     - Smallest
     - Wider
     - Design
   * - Lists
     - 2
     - 3
     - 2048
   * - Entry slots in a block
     - 2
     - 2
     - 15
   * - ``POOL_BLOCKS``
     - 1 to 4
     - 1 to 6
     - up to 2\ :sup:`24`\ -1
   * - Entries
     - 6
     - 8
     - unbounded
   * - Write queue
     - 4
     - 4
     - 4

4.3 Checks
----------

The checks are listed in the table below.

.. list-table:: Tail model checks
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Condition
   * - Ownership
     - No entry slot or link slot is written twice, no block is handed out
       twice, and no write lands at or beyond ``POOL_BLOCKS``.
   * - Data
     - Every entry is dropped exactly when the reference drops it. When the
       pipeline has drained, each list walked from its first block through
       its links holds the reference's entries in order, and each tail word
       equals the reference's.
   * - Order
     - Entries of a list land in arrival order, and an entry in a new block
       lands only after the link to that block.
   * - Queue
     - The write queue never overflows, counting the writes that the
       computed entry still has to issue.
   * - Drop rule
     - Entries written plus entries dropped equals the entries sent.
   * - Drain
     - From every state, a drained state (every entry sent, pipeline and
       queue empty) is reachable, which holds once the AXI stall ends.

Five covers confirm forwarding, a link and an entry issued in one cycle, a
drop at pool exhaustion, a full write queue and a read cycle stalled for room.

4.4 Left out
------------

The model leaves out the sweep and the start-up clear, frames and sets, the
merge's round robin, the entry's mask and batch fields, the primitive-table
beats that share the AXI port (their effect is part of the AXI stall), and
counter widths.

5. Results
==========

Every run was made with Rumur v2025.02.02 on four threads. The results are
listed in the table below.

.. list-table:: Results
   :header-rows: 1
   :widths: 30 14 14 12 30

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``slot_protocol``
     - 15,126
     - 39,210
     - 0.2 s
     - No error, every cover hit
   * - ``slot_protocol_wide``
     - 2,408,745
     - 9,990,705
     - 36 s
     - No error, every cover hit
   * - ``tail_update``
     - 13,552
     - 35,832
     - 0.2 s
     - No error, every cover hit
   * - ``tail_update_wide``
     - 1,275,968
     - 3,486,149
     - 15 s
     - No error, every cover hit
   * - ``slot_protocol_late_release``
     - 190
     - 271
     - 0.0 s
     - In-flight slot queue overflow (section 6.2)
   * - ``tail_update_as_written``
     - 3,196
     - 6,199
     - 0.0 s
     - Write queue overflow (section 6.1)

Each check was also shown to fire by a change to a copy of a model, as listed
in the table below.

.. list-table:: Checks shown to fire
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Check that stopped the run
   * - State write released when the fastest slice is credited
     - Ownership: state write on a slot still held by a slice
   * - Beats accepted behind a state packet
     - Deadlock: the packet waits on a primitive queued behind it
   * - Close-only words left out of the in-flight slot queue
     - Pop of a word that is not in flight
   * - No forwarding in the tail update
     - Drop differs from the reference
   * - Entry issued before its link
     - Entry lands in a block before its link

6. Counterexamples
==================

6.1 Write queue room
--------------------

The Specification, section 5.2, lets the pipeline accept an entry when the
write queue can take two more writes. The entry computed two cycles earlier
has not yet issued its writes, and it issues two when it takes a block. With
the AXI port stalled, four entries of one list overflow the queue. The trace
is listed in the table below (``POOL_BLOCKS`` 3, blocks of two entries).

.. list-table:: Write queue overflow
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Queue
     - Work
   * - 2
     - 0
     - Entry 1 (list 0) read.
   * - 3
     - 0
     - Entry 1 computed: slot 0 of block 0.
   * - 4
     - 0
     - Entry 2 read; the table still holds the empty word.
   * - 5
     - 1
     - Entry 1 writes its word and issues. Entry 2 computed from entry 1's
       new word: slot 1 of block 0.
   * - 6
     - 1
     - Entry 3 read.
   * - 7
     - 2
     - Entry 2 issues. Entry 3 finds block 0 full and takes block 2.
   * - 8
     - 2
     - Entry 4 read: the queue can take two more writes.
   * - 9
     - 4
     - Entry 3 issues the link of block 0 and its entry. Entry 4 computed:
       slot 1 of block 2.
   * - 11
     - 4
     - Entry 4 issues into a full queue.

The smallest fix counts the writes that the computed entry has still to
issue. Its count (0, 1 or 2) is known from the cycle after its compute, so
the test is the queue's occupancy plus that count plus two against four. At
the full rate with one write an entry and an AXI port that keeps up, the
queue holds at most one write and no stall follows. The bench case is
``test=backpressure``: fifteen batches touch tile (0,0) alone, and the
sixteenth touches a row of tiles that includes it, so that its drain gives a
burst of entries in which list 0 takes its second block. The start of a stall
of ``axi_awready`` and ``axi_wready`` is swept over the burst, since the
overflow needs exactly two writes in the queue when the entry after the block
is read, and an assertion in ``bin_tail_update`` fails on a write pushed into
a full queue.

6.2 In-flight slot queue release
--------------------------------

The Specification, section 3.3, does not say when an entry leaves the
in-flight slot queue. If it leaves a cycle after the credit that frees it
reaches the broadcast, a word accepted in that cycle finds the queue full
when the queue is as deep as the credits. The trace is two primitives that
take both credits, both slices pop the first and are credited, and a third
primitive is accepted before the first entry has left. The model frees the
entry in the cycle that counts the last slice's credit for it, with six
entries for six credits; the alternative is one more entry for each cycle of
lag. The bench case is ``test=slots`` with the slices' queues held full by a
waiting buffer swap, primitives offered in every cycle, and an assertion in
``bin_state_table`` that the in-flight queue never overflows.

7. Decisions
============

The choices that the specification does not settle, and that the models
take, are listed in the table below. The RTL follows them.

.. list-table:: Decisions
   :header-rows: 1
   :widths: 30 70

   * - Subject
     - Decision
   * - Close-only words
     - Take a credit and an entry in the in-flight slot queue, marked as
       having no slot, so the slices' pops stay aligned with the entries.
   * - In-flight queue release
     - An entry leaves, and its slot's count falls, in the cycle in which
       the last slice's credit for it is counted. The queue holds six
       entries and each count at most six (3 bits).
   * - Waiting state packet
     - Written in the first cycle in which its slot's count is zero, tested
       every cycle. An event raised when a count reaches zero is lost when
       that happens in the packet's first cycle, before it is marked
       waiting. The message model cannot show this coincidence.
   * - Wait length
     - A waiting packet is written a few cycles after the slowest slice's
       pop, when the top has counted the credit. Only ``geom_ready`` timing
       shows the difference from the Interface, sections 3.6 and 8.
   * - Read and write phases
     - Alternate from reset whether or not an entry is present; an entry
       offered in a write cycle waits one cycle.
   * - Forwarding
     - Taken whenever the computed entry is for the same list as the read
       entry, which is also correct when the table already holds the word.
   * - Write queue
     - Takes two writes in one cycle, the link first, and may take a write
       in the cycle its head leaves.
   * - Pool exhaustion
     - When the block counter has reached ``POOL_BLOCKS``, neither the link
       nor the entry is written, the tail word is written back unchanged,
       and the counter does not advance.

8. Specification changes
========================

The texts below were taken into the specification and the interface document
as they stand.

For the Specification, section 5.2, the last paragraph becomes:

   The write queue to ``bin_axi_write`` holds four writes and takes two in
   one cycle, the link first. The pipeline reads a new entry only when the
   queue can take two more writes beyond those that the computed entry has
   still to issue, so a stall never leaves a computed entry without room.
   That is the only stall. When a new block is needed and the shared counter
   has reached ``POOL_BLOCKS``, neither the link nor the entry is written,
   the tail word is unchanged, and the counter does not advance.

For the Specification, section 3.3, the paragraph gains:

   The queue holds one entry for every word sent, close-only words included,
   with no slot for those, and has one place for each credit. An entry leaves
   the queue, and the count of its slot falls, in the cycle in which the last
   slice's credit for it is counted. A state packet that waits for its slot
   is written in the first cycle in which the count of the slot is zero.

For the Interface, section 5.2, the pool rule becomes:

   An entry that would go to a block numbered ``POOL_BLOCKS`` or more is not
   written, nor is the link that would point to that block: the entry is
   dropped and counted (``ENTRIES_DROPPED``, error bit ``POOL_FULL``), and the
   list is left as it was.
