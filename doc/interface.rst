.. ============================================================================
.. interface.rst  Ports, formats, registers and ordering rules
.. ============================================================================

==========================================
Maryport-BIN tile binner: interface
==========================================

1. Overview
===========

The binner takes primitives and state packets on the geometry stream, sorts the
primitives into per-tile bin masks and writes each tile's list of masks, with a
table of primitive IDs and a table of list ends, to the L2 over an AXI4 write
port. Control is on APB, in its own clock domain. An unrelated 288-bit return
bus passes through with a fixed latency of three cycles.

This document gives everything that can be seen at the ports of ``binner`` and
of its hardened partition ``bin_slice``: port lists, beat and memory formats,
registers, resets, and the outcome wherever two requests can meet on one
address or resource. The specification gives the implementation.

2. Top-level ports
==================

The ports of ``binner`` are listed in the table below. Budgets are given in
section 2.2 of the specification.

.. list-table:: Ports of binner
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Main clock, 943 ps
   * - ``rst_n``
     - in
     - async
     - Reset of the clk domain and of the AXI port, active low
   * - ``pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to clk
   * - ``presetn``
     - in
     - async
     - Reset of the pclk domain, active low
   * - ``geom_valid``
     - in
     - clk
     - Geometry beat valid
   * - ``geom_ready``
     - out
     - clk
     - Geometry beat ready, driven from a register
   * - ``geom_kind[1:0]``
     - in
     - clk
     - Beat kind (section 3.1)
   * - ``geom_data[127:0]``
     - in
     - clk
     - Beat payload
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - pclk
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - pclk
     - Unmapped address
   * - ``axi_aw*``
     - out/in
     - clk
     - AXI4 write address channel: ``axi_awid``, ``axi_awaddr[39:0]``,
       ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``,
       ``axi_awcache[3:0]``, ``axi_awprot[2:0]``, ``axi_awvalid``, and
       ``axi_awready`` (in)
   * - ``axi_w*``
     - out/in
     - clk
     - AXI4 write data channel: ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``,
       ``axi_wlast``, ``axi_wvalid``, and ``axi_wready`` (in)
   * - ``axi_b*``
     - in/out
     - clk
     - AXI4 write response channel: ``axi_bid``, ``axi_bresp[1:0]``,
       ``axi_bvalid`` (in), and ``axi_bready`` (out)
   * - ``ret_in[287:0]``
     - in
     - clk
     - Return bus in, west edge
   * - ``ret_out[287:0]``
     - out
     - clk
     - Return bus out, east edge: ``ret_in`` three cycles later
   * - ``scan_en``
     - in
     - shift
     - Scan shift enable; 0 in functional mode
   * - ``scan_in[39:0]``
     - in
     - shift
     - Chain inputs: bits 7:0 top chains (bit 7 the ``pclk`` registers' chain), bits 8k+15:8k+8 chains of slice k
   * - ``scan_out[39:0]``
     - out
     - shift
     - Chain outputs, numbered as ``scan_in``

``axi_awid`` and ``axi_bid`` are one bit wide. The binner ignores ``axi_bid``.

3. Geometry stream
==================

3.1 Handshake and beat kinds
----------------------------

A beat is transferred in a clk cycle in which ``geom_valid`` and ``geom_ready``
are both 1. ``geom_ready`` comes from a register and does not depend on
``geom_valid`` in the same cycle. The source may present a beat whether or not
``geom_ready`` is 1, and holds it until it is transferred. Beats take effect in
the order in which they are transferred.

The beat kinds are listed in the table below.

.. list-table:: Beat kinds
   :header-rows: 1
   :widths: 12 20 68

   * - ``geom_kind``
     - Beat
     - Effect
   * - 0
     - Primitive
     - Binned into the open batch
   * - 1
     - State, first beat
     - Holds state word bits 127:0
   * - 2
     - State, second beat
     - Supplies state word bits 255:128 and writes the whole word to its slot
   * - 3
     - Flush
     - Closes the open batch and ends the frame

3.2 Primitive beat
------------------

A primitive beat carries the fields listed in the table below. Coordinates are
inclusive pixel positions.

.. list-table:: Primitive beat
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``x0``
     - Left edge of the bounding box
   * - 23:12
     - ``y0``
     - Top edge
   * - 35:24
     - ``x1``
     - Right edge
   * - 47:36
     - ``y1``
     - Bottom edge
   * - 51:48
     - ``viewport``
     - Viewport index
   * - 53:52
     - ``version``
     - State version
   * - 63:54
     - reserved
     - Ignored
   * - 95:64
     - ``prim_id``
     - Primitive ID, written to the primitive table
   * - 127:96
     - reserved
     - Ignored

The primitive's slot is ``{viewport, version}`` (6 bits). A box with
``x0 > x1`` or ``y0 > y1`` is empty and touches no tile, but the primitive still
takes its place in the batch and its ID is written.

3.3 State word
--------------

A state packet is two beats, kind 1 with bits 127:0 and kind 2 with bits
255:128 of the state word. The state word holds the fields listed in the table
below. A rectangle field is four 12-bit inclusive pixel coordinates in the
order of the primitive box (``x0`` in its low 12 bits, then ``y0``, ``x1``,
``y1``).

.. list-table:: State word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``scissor``
     - Scissor rectangle
   * - 95:48
     - ``rect0``
     - Discard rectangle 0
   * - 143:96
     - ``rect1``
     - Discard rectangle 1
   * - 191:144
     - ``rect2``
     - Discard rectangle 2
   * - 239:192
     - ``rect3``
     - Discard rectangle 3
   * - 243:240
     - ``rect_enable[3:0]``
     - Bit i enables rectangle i
   * - 244
     - ``inclusive``
     - Discard mode of the set: 1 inclusive, 0 exclusive (with ``rect_modes``
       at 0)
   * - 250:245
     - ``slot``
     - Slot written by this packet (viewport in 250:247, version in 246:245)
   * - 254:251
     - ``rect_inclusive[3:0]``
     - Bit i gives the mode of rectangle i (with ``rect_modes`` at 1)
   * - 255
     - ``rect_modes``
     - 1: one discard mode per rectangle, from ``rect_inclusive[3:0]``

Bits 255:251 have this meaning in the ECO revision of the design. In the frozen
revision (the RTL freeze, section 10 of the Specification) they are reserved:
stored and broadcast unchanged, and ignored by the binning.

The slot number is taken from the state word, so the first beat can be sent
without knowing the slot.

3.4 State packets
-----------------

The first beat is held until a second beat arrives. Beats of other kinds may
come between the two and are processed normally. A second first beat replaces
the held one, and the replaced beat is counted as a stray beat. A second beat
with no first beat held is dropped and counted as a stray beat (counter
``STRAY_BEATS``, error bit ``STRAY_BEAT``).

``geom_ready`` is 0 in the cycle after a second beat is transferred. The state
word is written to its slot in the next cycle, unless the slot is in use
(section 3.6), in which case ``geom_ready`` stays 0 until the slot is free and
the word has been written.

3.5 Flush
---------

A flush closes the open batch if it holds at least one primitive, and ends the
frame. A flush with an empty open batch (right after 64 primitives, after
another flush, or at the start) closes no batch, and still ends a frame, which
may then hold no batch at all. ``geom_data`` is ignored.

3.6 Slots
---------

There are 64 slots, one for each viewport and version. A slot is in use while
some primitive that named it has been transferred and has not yet been taken
from the input queue of every slice. A state packet for a slot in use waits as
section 3.4 says. A state packet for a free slot is written at once.

A primitive that names a slot that has not been written since ``rst_n`` rose is
binned with no scissor and no discard test, counted (``UNWRITTEN_SLOT``) and
flagged (error bit ``UNWRITTEN_SLOT``).

3.7 Acceptance
--------------

``geom_ready`` is 1 only when all of the following hold, so that no stage after
acceptance ever stalls:

- every slice has room in its input queue for one more word, counting words in
  flight;
- the primitive ID buffer has room for one more ID, counting IDs in flight;
- the frame-end queue has room for one more frame;
- no state packet is waiting for its slot, and no second beat was transferred
  in the previous cycle;
- the clk domain is out of reset and its start-up (section 7.3) is complete.

These conditions apply to every beat kind. The binner accepts at most one beat
a cycle, and sustains one primitive every two cycles on a stream of small
triangles whose batches yield at most 64 list entries (section 6 of the
specification).

4. Binning
==========

4.1 Screen and tiles
--------------------

The screen is ``W`` by ``H`` tiles of 32x32 pixels (register ``SCREEN``), with
``ceil(W/2) * ceil(H/2)`` at most 512. Tile ``(tx, ty)`` covers pixels
``32*tx`` to ``32*tx+31`` across and ``32*ty`` to ``32*ty+31`` down. It belongs to
slice ``s = 2*(ty mod 2) + (tx mod 2)`` and has local index
``n = (ty div 2) * ceil(W/2) + (tx div 2)`` in that slice. Its list number is
``L = 512*s + n``, from 0 to 2047.

4.2 Clipped box
---------------

The clipped box of a primitive is its box intersected with the screen
(pixels 0 to ``32*W-1`` across and 0 to ``32*H-1`` down) and, if its slot has
been written, with the scissor. The screen clip applies whether or not a
scissor does. A primitive whose clipped box is empty touches no tile. Otherwise
its candidate tiles are those that the clipped box overlaps.

4.3 Discard test
----------------

The discard test applies when the slot has been written and at least one of
``rect_enable[3:0]`` is set. With no rectangle enabled, or an unwritten slot,
every candidate tile is kept, whatever the modes. For a candidate tile ``T``,
let ``P`` be the part of the clipped box inside ``T``.

Each enabled rectangle is inclusive or exclusive. With ``rect_modes`` (bit 255)
at 1, rectangle ``i`` is inclusive when ``rect_inclusive[i]`` (bit 251+i) is 1,
and bit 244 is ignored. With ``rect_modes`` at 0, all four rectangles take the
mode of bit 244 and bits 254:251 are ignored, so that a state word with bit 255
at 0 bins exactly as in the frozen revision. A pixel survives when it lies
inside no enabled exclusive rectangle and, if any rectangle is enabled as
inclusive, inside at least one enabled inclusive rectangle.

``T`` is dropped in either of these cases, and kept otherwise:

- ``P`` lies wholly inside one enabled exclusive rectangle;
- at least one rectangle is enabled as inclusive, and ``P`` overlaps no enabled
  inclusive rectangle.

The test is conservative: a tile is kept unless one of the two cases proves
that no pixel of ``P`` survives. A ``P`` that only the union of two or more
exclusive rectangles covers is kept, and so is a ``P`` whose overlap with the
inclusive rectangles lies wholly inside exclusive ones.

A rectangle with ``x0 > x1`` or ``y0 > y1`` is empty. An empty exclusive
rectangle discards nothing. An empty inclusive rectangle holds no pixel, so it
counts as enabled inclusive but never keeps a tile: when every enabled
inclusive rectangle is empty, every candidate tile is dropped. The table below
lists the outcome by the kinds of rectangle enabled.

.. list-table:: Discard test by enabled rectangles
   :header-rows: 1
   :widths: 30 70

   * - Enabled rectangles
     - ``T`` is kept when
   * - None, or unwritten slot
     - always
   * - Exclusive only
     - ``P`` lies wholly inside none of them
   * - Inclusive only
     - ``P`` overlaps at least one of them
   * - Both kinds
     - ``P`` overlaps an inclusive one and lies wholly inside no exclusive one

The frozen revision's discard test reads no bit above 244. Its rule is the
one above with every rectangle in the mode of bit 244:

- Exclusive mode (bit 244 is 0): pixels inside an enabled rectangle are
  discarded. ``T`` is dropped when ``P`` lies wholly inside one enabled
  rectangle; otherwise it is kept.
- Inclusive mode (bit 244 is 1): only pixels inside some enabled rectangle
  survive. ``T`` is dropped when ``P`` overlaps no enabled rectangle; otherwise
  it is kept.

A state word that leaves bit 255 at 0 bins the same in both revisions. One
that sets it bins differently wherever bits 254:251 give an enabled
rectangle a mode other than bit 244's.

Note that an enabled inclusive rectangle wholly outside the screen or the
scissor still counts as enabled, so it drops every candidate tile whose part
no other inclusive rectangle overlaps.

4.4 Batches
-----------

Primitives are numbered in batches of at most 64, in stream order. The
primitive with index ``i`` of a batch (0 to 63) owns bit ``i`` of every mask of
that batch. A batch closes after its 64th primitive, or at a flush. Batches are
numbered from 0 within each frame, and the frame's first batch opens with its
first primitive. A frame holds at most 65,536 batches.

For each kept tile, bit ``i`` of the tile's mask for that batch is set. Each
closed batch gives at most one list entry per tile: the tile's mask, if any bit
is set. Entries of one tile are appended to the tile's list in batch order.

5. L2 layout
============

5.1 Sets and frames
-------------------

A frame is the stream between two flushes. Frames are numbered from 0 after
``rst_n`` rises, and frame ``f`` is written to L2 set ``f mod 2``. Each set has
its own list pool, list-end table and primitive table, placed by the registers
of section 6.3. A set is free, filling or held:

- After ``rst_n`` both sets are free.
- Frame ``f`` makes no L2 write, primitive IDs included, until its set is free
  and frame ``f-2`` is done. The set is filling from the frame's first L2
  write.
- A frame is done when its sweep (section 5.4) has been written, the last beat
  of its primitive table has been written, and every write issued up to then
  has had its write response. The set is then held: ``STATUS.SET_HELD`` shows
  it, and ``FRAMES`` counts the frame.
- Writing 1 to ``RELEASE`` bit ``s`` makes a held set ``s`` free. A release of a
  set that is not held has no effect.

The consumer reads a held set in any order, then releases it. While both sets
are held, the binner bins up to the limit of its buffers and then stalls the
geometry stream.

5.2 List pool and lists
-----------------------

The list pool is an array of 256-byte blocks at ``POOL_BASE``, numbered from 0
to ``POOL_BLOCKS-1``. Block ``b`` is at ``POOL_BASE + 256*b``. Each block holds 15
entry slots of 16 bytes at offsets 0 to 224 and a link slot at offset 240.
Block ``L`` is the first block of list ``L``. Further blocks are taken in order,
starting at block 2048, from one counter shared by all lists of the frame.

When an entry arrives for list ``L``:

- If the list is empty, the entry goes to slot 0 of block ``L``.
- If the list's last block has fewer than 15 entries, the entry goes to the
  next slot of that block.
- Otherwise a new block ``b`` is taken, the link slot of the last block is
  written with ``b``, and the entry goes to slot 0 of block ``b``.

An entry that would go to a block numbered ``POOL_BLOCKS`` or more is not
written, nor is the link that would point to that block: the entry is dropped
and counted (``ENTRIES_DROPPED``, error bit ``POOL_FULL``), and the list is
left as it was. When a frame takes its set (its first L2 write) and
``POOL_BLOCKS`` is 2048 or less, error bit ``POOL_SMALL`` is set, and the frame
goes on under the same rule. The pool must hold more than 2048 blocks.

The entry and link formats are listed in the table below, as bit ranges of
the 128-bit AXI write data.

.. list-table:: Entry and link
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - Entry 63:0
     - ``mask``
     - Bin mask of the tile for the batch
   * - Entry 79:64
     - ``batch``
     - Batch number within the frame
   * - Entry 90:80
     - ``list``
     - List number ``L``
   * - Entry 127:91
     - zero
     -
   * - Link 23:0
     - ``next``
     - Block number of the next block
   * - Link 127:24
     - zero
     -

5.3 Primitive table
-------------------

The primitive table at ``PRIM_BASE`` holds 256 bytes for each batch of the
frame: the ID of primitive ``i`` of batch ``k`` is the 32-bit little-endian word
at ``PRIM_BASE + 256*k + 4*i``. IDs are written four to a 16-byte beat, with
byte strobes for the IDs present. The last beat of a batch may hold fewer than
four IDs. The IDs of batch ``k`` are dropped and counted (``IDS_DROPPED``,
error bit ``PRIM_FULL``) when ``k`` is ``PRIM_BATCHES`` or more.

5.4 List-end table and sweep
----------------------------

When every slice has drained the frame's last batch and every entry of the
frame has been stored, the binner sweeps the tail table. It writes the
list-end table at ``LIST_END_BASE``, 2048 words of 8 bytes, two to a 16-byte
beat, and clears the tail table for the next frame. Word ``L`` is at
``LIST_END_BASE + 8*L`` and holds the fields listed in the table below.

.. list-table:: List-end word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``last``
     - Block number of the list's last block (``L`` for an empty list)
   * - 27:24
     - ``count``
     - Entries in the last block, 1 to 15; 0 for an empty list
   * - 63:28
     - zero
     -

A consumer walks list ``L`` from block ``L``, following links, up to block
``last``, and reads ``count`` entries there and 15 in every earlier block. It
never reads an entry slot that the frame did not write, so stale data from an
earlier frame is never read.

5.5 AXI4 writes
---------------

Every write is a single 16-byte beat: ``axi_awlen`` 0, ``axi_awsize`` 4,
``axi_awburst`` 1 (INCR), ``axi_awcache`` 4'b0011, ``axi_awprot`` 0, ``axi_awid``
0 and ``axi_wlast`` 1. Addresses are 16-byte aligned. ``axi_wstrb`` is all ones
except on primitive-table beats. The binner drives the address and data of a
write together, holds each channel until it is accepted, and starts the next
write after both are. Write responses arrive in order, since all writes share
one ID. ``axi_bready`` is 1 whenever the clk domain is out of reset. A response
other than OKAY is counted (``AXI_ERRORS``, error bit ``AXI_RESP``). At most 32
writes are outstanding.

6. APB registers
================

6.1 Transfers
-------------

The APB port follows AMBA APB with wait states. A transfer completes in the
cycle in which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are 1. Reads of
configuration registers complete in the access phase's first cycle. Writes of
configuration and command registers, and reads of status and counter registers,
cross to the clk domain and complete several pclk cycles later (section 7.2).
Every other access completes in the access phase's first cycle, once the
reload after ``presetn`` is done. An access to an unmapped offset completes with ``apb_pslverr`` 1, reads 0 and
has no effect. A write to a read-only register is ignored.

6.2 Register map
----------------

The registers are listed in the table below. Offsets are byte offsets. Bits
outside the fields listed are not stored and read 0.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 20 8 16 46

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4249_4E31
     - Block identifier
   * - 0x004
     - ``SCREEN``
     - RW
     - 0x0000_2040
     - 7:0 ``W`` in tiles (1 to 128), 15:8 ``H`` in tiles (1 to 128)
   * - 0x008
     - ``RELEASE``
     - WO
     -
     - Bit ``s`` set: release set ``s`` (section 5.1); reads 0
   * - 0x00C
     - ``ERROR_CLEAR``
     - WO
     -
     - Bits set: clear those bits of ``ERROR``; reads 0
   * - 0x010
     - ``STATUS``
     - RO
     - 0x0000_0000
     - 0 ``IDLE``, 1 ``READY``, 3:2 ``SET_HELD``, 5:4 ``SET_FILLING``
   * - 0x014
     - ``ERROR``
     - RO
     - 0x0000_0000
     - Sticky: 0 ``UNWRITTEN_SLOT``, 1 ``STRAY_BEAT``, 2 ``POOL_SMALL``,
       3 ``POOL_FULL``, 4 ``PRIM_FULL``, 5 ``AXI_RESP``
   * - 0x020 + 0x20*s
     - ``POOL_BASE_LO``
     - RW
     - 0
     - 31:8 address bits 31:8 of set ``s``'s pool; 7:0 read 0
   * - 0x024 + 0x20*s
     - ``POOL_BASE_HI``
     - RW
     - 0
     - 7:0 address bits 39:32
   * - 0x028 + 0x20*s
     - ``POOL_BLOCKS``
     - RW
     - 0
     - 23:0 pool size in blocks
   * - 0x02C + 0x20*s
     - ``LIST_END_BASE_LO``
     - RW
     - 0
     - 31:8 address bits 31:8 of the list-end table; 7:0 read 0
   * - 0x030 + 0x20*s
     - ``LIST_END_BASE_HI``
     - RW
     - 0
     - 7:0 address bits 39:32
   * - 0x034 + 0x20*s
     - ``PRIM_BASE_LO``
     - RW
     - 0
     - 31:8 address bits 31:8 of the primitive table; 7:0 read 0
   * - 0x038 + 0x20*s
     - ``PRIM_BASE_HI``
     - RW
     - 0
     - 7:0 address bits 39:32
   * - 0x03C + 0x20*s
     - ``PRIM_BATCHES``
     - RW
     - 0
     - 15:0 primitive table size in batches
   * - 0x080
     - ``PRIMITIVES``
     - RO
     - 0
     - Primitive beats accepted
   * - 0x084
     - ``STATE_PACKETS``
     - RO
     - 0
     - State words written
   * - 0x088
     - ``BATCHES``
     - RO
     - 0
     - Batches closed
   * - 0x08C
     - ``FRAMES``
     - RO
     - 0
     - Frames done
   * - 0x090
     - ``ENTRIES``
     - RO
     - 0
     - List entries written
   * - 0x094
     - ``ENTRIES_DROPPED``
     - RO
     - 0
     - Entries dropped for lack of pool blocks
   * - 0x098
     - ``IDS_DROPPED``
     - RO
     - 0
     - Primitive IDs dropped for lack of table space
   * - 0x09C
     - ``UNWRITTEN_SLOT``
     - RO
     - 0
     - Primitives that named an unwritten slot
   * - 0x0A0
     - ``STRAY_BEATS``
     - RO
     - 0
     - State beats dropped or replaced
   * - 0x0A4
     - ``AXI_ERRORS``
     - RO
     - 0
     - Write responses other than OKAY

Set 0's registers are at 0x020 to 0x03C and set 1's at 0x040 to 0x05C. Counters
are 32 bits, wrap, and clear when the clk domain is reset.

6.3 Status
----------

``STATUS.READY`` is 1 once the start-up after ``rst_n`` (section 7.3) is
complete. ``STATUS.IDLE`` is 1 when no accepted beat is still being processed,
the open batch is empty, every frame that a flush has ended is done, and no
write is outstanding. A held first state beat alone leaves ``IDLE`` at 1.
``SET_HELD`` and ``SET_FILLING`` show each set's state
(section 5.1).

Configuration registers (``SCREEN`` and the set registers) may be written only
while ``STATUS.IDLE`` is 1 and no beat is being sent. A write at another time
takes effect at an undefined point of the stream. A set's registers may be
written only while its ``SET_FILLING`` bit is 0.

7. Clocks and resets
====================

7.1 Clock domains
-----------------

Every register belongs to the clk domain except the APB registers, which belong
to the pclk domain. ``clk`` runs at 943 ps and ``pclk`` at any period from
1.9 ns to 14 ns. The two domains exchange data only through the handshake of
section 7.2, whose request and acknowledge each pass a two-stage synchronizer.

7.2 Register crossing
---------------------

The pclk side keeps the master copy of the configuration registers and
answers their reads at once. A clk-side copy (shadow) drives the binner. The
pclk side starts each crossing operation by raising a request with the
operation's address and data held stable; the clk side performs it, raises its
acknowledge with any read data held stable, and both return to 0 in turn
(four-phase handshake). The operations are a write of a configuration or
command register and a read of any clk-side register. Each operation has the
same effect when it is repeated, so the restart after a reset of either side,
which can repeat the last operation, is harmless.

An APB write of a configuration or command register completes after the clk
side has performed it. An APB read of a status or counter register completes
with the value that the clk side sampled when it performed the read.

7.3 Resets
----------

Both resets are asserted asynchronously at the pins and act through two-stage
synchronizers, so each takes effect at the fourth edge of its own clock after
it falls and ends at the fourth edge after it rises. The effects of each reset
are listed in the table below.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Seen by the other domain
   * - ``rst_n``
     - Every clk-domain register but the return-bus pipeline (``ret_out`` is
       ``ret_in`` three cycles later in every cycle) and the crossing's held
       data: the broadcast, the slices, the drain, the tail update, the AXI
       port, counters, error bits, slot state, set state, frame numbering and
       the shadow configuration. ``geom_ready`` is 0 and
       ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are 0 while the reset
       acts.
     - APB accesses to clk-side registers wait (``apb_pready`` 0) until the clk
       side answers. Configuration reads are answered at once.
   * - ``presetn``
     - Every pclk-domain register: the crossing request and the APB side's
       state. ``apb_pready`` is 0 while the reset acts.
     - The clk side keeps its shadow configuration and goes on binning.
       A crossing operation under way is abandoned.

After ``rst_n`` rises, the clk side clears every word of the tail table (2,048
cycles), and asks the pclk side, through the crossing, to copy the whole
configuration into the shadow. ``geom_ready`` and ``STATUS.READY`` rise when
both are done. The copy starts once the pclk side is out of reset, so the
configuration programmed before a reset of clk alone is kept. The copy takes
about 110 pclk cycles and runs alongside the clear, so the start-up takes the
longer of 2,200 clk cycles and 120 pclk cycles once both domains are out of
reset. An ``rst_n`` that falls while a copy runs lets the pclk side finish that
copy before it starts a new one, so the start-up then takes up to the longer
of 2,200 clk cycles and 240 pclk cycles. APB operations that cross wait behind
the copy.

For 48 clk cycles after the clk domain leaves reset the clk side ignores the
crossing request. A request that the pclk side has already seen answered, and
is about to drop, is therefore not answered a second time, which the pclk
side could take for the answer to its next operation. The hold-off assumes
that pclk runs at 14 ns or faster.

After ``presetn`` rises, the pclk side reads the whole configuration back from
the clk side's shadow before it completes any APB transfer, so a reset of pclk
alone also keeps the programmed configuration.

A beat transferred on the geometry stream, or an AXI handshake, in the cycles
between ``rst_n`` falling and the reset taking effect is lost with the rest of
the clk domain's state. The L2 side shares ``rst_n`` as its AXI reset, as AMBA
AXI requires, so no write is left half issued. A reset of clk alone between a
flush and the frame's sweep loses the frame.

The minimum length of each reset is listed in the table below. Every register
of the domain resets in one edge once the synchronized reset reaches it, so the
minimum covers the synchronizer, the reset register stage that feeds the
slices, and one edge to act.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 4 clk cycles
     - Two synchronizer stages, the slice reset register, one edge to act
   * - ``presetn``
     - 4 pclk cycles
     - Two synchronizer stages, one register stage, one edge to act

The crossing's synchronizer flip-flops have no reset, so each side sees the
other's true request or acknowledge within two of its own cycles of leaving
reset, whatever the other side's state. The held operation, address and data
of a request, and the held read data of an answer, have no reset either, so
that a reset of one side never changes a value that the other side may still
be sampling.

When both resets act, the outcome depends on their overlap, and the two
copies always agree. If the pclk side's reload finds the clk side's shadow not
loaded, it drops the reload and copies its reset values across, so both sides
end at the reset values of section 6.2. Otherwise both keep the programmed
configuration. A reset that falls before the other domain has finished its
recovery (the start-up copy after ``rst_n``, the reload after ``presetn``)
counts as both resets acting.

8. Ordering and collisions
==========================

The outcome wherever two requests can meet on one address or resource is
listed in the table below.

.. list-table:: Collisions
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A state packet and a primitive on one slot
     - Stream order decides. A primitive transferred before the second beat is
       binned with the old word, one transferred after it with the new word.
   * - A state packet for a slot still in use
     - The packet waits with ``geom_ready`` 0 until every slice has taken the
       slot's last primitive from its input queue, then is written.
   * - Two state packets for one slot
     - Written in stream order. Each primitive uses the latest word written
       before it.
   * - Entries of one list in flight in the tail update
     - The later entry sees the earlier one's new tail (forwarded), so entries
       are stored in arrival order in consecutive slots.
   * - Touches of one tile in one bank
     - Merged: the stored mask is the OR of every bit set for the tile in the
       batch, whatever the order or spacing of the touches.
   * - Fill and drain buffers
     - A slice bins into one buffer while it drains the other. A batch that
       closes while the other buffer is still draining waits, and the slice's
       input queue then stops.
   * - A slice that finishes a frame early
     - After the drain beat of the frame's last batch, the slice's
       ``drain_ready`` stays 0 until the frame's sweep has been written, so
       entries of the next frame never join the earlier frame's lists.
   * - Primitive-table writes and list writes
     - Arbitrated round robin. Their relative order in L2 is free. Both are
       complete when the frame is done.
   * - Two frames on one set
     - Frame ``f`` writes nothing until frame ``f-2`` is done and the set has
       been released.
   * - AXI writes and write responses
     - One ID, so responses return in issue order. The binner counts them and
       does not match them to addresses. No address is written twice in a
       frame.
   * - Configuration writes and the clock crossing
     - A write completes on APB after the shadow holds it. Writes while the
       binner is not idle take effect at an undefined point of the stream.
   * - A reset of one domain during a crossing
     - The operation is repeated or abandoned as section 7.2 says. A
       repeated operation has the same final state. An operation that
       ``presetn`` abandons may or may not have been performed.

9. Slice ports
==============

The ports of ``bin_slice`` are listed in the table below. Every instance has
the same pins in the same places. All but the scan ports are timed on ``clk``.

.. list-table:: Ports of bin_slice
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - south
     - Clock
   * - ``rst_n``
     - in
     - south
     - Synchronous reset, active low, from a top register
   * - ``bcast_valid``
     - in
     - south
     - Broadcast word valid; never held back
   * - ``bcast_prim``
     - in
     - south
     - The word carries a primitive
   * - ``bcast_close``
     - in
     - south
     - The batch closes after this word
   * - ``bcast_index[5:0]``
     - in
     - south
     - Primitive's index in its batch
   * - ``bcast_box[47:0]``
     - in
     - south
     - Primitive box, as in the primitive beat
   * - ``bcast_state_ok``
     - in
     - south
     - The slot has been written
   * - ``bcast_state[255:0]``
     - in
     - south
     - State word of the slot
   * - ``bcast_credit``
     - out
     - south
     - One-cycle pulse for each word taken from the input queue
   * - ``drain_valid``
     - out
     - north
     - Drain beat valid
   * - ``drain_ready``
     - in
     - north
     - Drain beat ready, from a top register
   * - ``drain_last``
     - out
     - north
     - Last beat of a batch
   * - ``drain_tile[8:0]``
     - out
     - north
     - Local tile index ``n``
   * - ``drain_mask[63:0]``
     - out
     - north
     - Bin mask; zero only on a last beat of a batch with no kept tile
   * - ``cfg_width[7:0]``
     - in
     - south
     - Screen width ``W`` in tiles, static while busy
   * - ``cfg_height[7:0]``
     - in
     - south
     - Screen height ``H`` in tiles, static while busy
   * - ``cfg_slice[1:0]``
     - in
     - south
     - Slice number ``s``, tied at the top
   * - ``scan_en``
     - in
     - south
     - Scan shift enable
   * - ``scan_in[7:0]``
     - in
     - south
     - Chain inputs
   * - ``scan_out[7:0]``
     - out
     - south
     - Chain outputs

A broadcast word is presented for one cycle with ``bcast_valid`` 1 and is always
taken into the input queue, which holds six words. The top sends a word only
when it holds a credit for that slice: it starts with six and regains one for
each ``bcast_credit`` pulse. A word has ``bcast_prim`` 1 for a primitive, 0 for
a word that only closes a batch. A close-only word has ``bcast_close`` 1.

A drain beat transfers in a cycle in which ``drain_valid`` and ``drain_ready``
are both 1. Once raised, ``drain_valid`` and the beat hold until transferred.
For each closed batch, in batch order, the slice sends one beat for each tile
with a set bit, in increasing ``drain_tile``, and then stops. The batch's last
beat has ``drain_last`` 1. A batch with no kept tile in the slice gives exactly
one beat, with ``drain_last`` 1, ``drain_tile`` 0 and ``drain_mask`` 0.
