.. ============================================================================
.. design_review.rst  Findings against the plan and their fixes
.. ============================================================================

==========================================
Maryport-BIN tile binner: design review
==========================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Findings 1 to 11 are serious, 12 and 13
minor. A second reading of the plan against the requirements gave findings 14
to 19, all serious. Each fix is in the specification, and each finding is
covered by the bench run, assertion or flow run named in the last column. Bench
runs are named by their plusargs (``test=NAME``) and flow runs by their record
in ``runs/``.

The findings are listed in the table below.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The state word's fields need bits 250 to 0, but bits 255 to 250 were
       reserved, so a packet for slot 32 or above set a bit that the late
       change will read as a rectangle mode.
     - serious
     - Slot in bits 250 to 245, reserved bits 255 to 251, stored and
       broadcast unchanged and ignored by the slice (Interface, section 3.3).
     - ``test=slots``: every slot written with reserved bits set
   * - 2
     - A slice that kept no tile in a batch sent no drain beat, so the top,
       counting last beats, filed its next entries under the previous batch
       (64 small triangles all in tile (0,0)).
     - serious
     - Exactly one last beat for every closed batch, with a zero mask when
       the slice kept nothing. The top writes no zero mask.
     - ``test=batches``
   * - 3
     - Discard tile ranges run from -1 to 128. In 7 bits a strip at x 0 to 20
       gives -1, read as 127, and every primitive was discarded.
     - serious
     - Local range ends held as 8-bit signed values (Specification, section
       4.2).
     - ``test=large``: rectangles at both edges, narrower than a tile, off
       screen
   * - 4
     - A bank engine keeps one tile every two cycles on later touches, so a
       full-screen primitive takes about 510 cycles at any
       ``TILES_PER_CYCLE``. The plan implied otherwise.
     - serious
     - The kept-tile rate is stated (Specification, section 4.4), and
       ``TILES_PER_CYCLE`` speeds dropped tiles only.
     - ``test=large``: a full-screen primitive takes 253 cycles on first
       touches and 509 on later touches in its batch, and a heavily discarded
       one 141, each checked within 10% of the rate's figure (255, 510 and
       143)
   * - 5
     - A consumer could not find a list's end, since fill counts lived only in
       the tail table, and a list that shrank between frames left stale
       entries and links.
     - serious
     - The sweep writes every list's end to a list-end table at each frame's
       end and clears the tail table.
     - ``test=frames``: shrinking list walked from L2
   * - 6
     - A reset of clk alone with an address accepted and its data still held
       left the L2 waiting for data, and later entries landed one address
       off.
     - serious
     - ``rst_n`` is also the AXI port's reset, shared with the L2. A second
       state beat with no first beat is dropped and counted.
     - ``test=reset_clk`` (L2 model reset alongside), ``test=errors`` (stray
       second beat)
   * - 7
     - After a reset of clk alone the clk side fell back to the default
       configuration while APB read the programmed one, and the tail table
       kept pointers into reused blocks.
     - serious
     - After ``rst_n`` the tail table is cleared and the configuration copied
       across before ``geom_ready`` rises (Interface, section 7.3).
     - ``test=reset_clk``: program, reset clk alone, bin with no APB write
   * - 8
     - Credits were checked after acceptance, so under slice back-pressure an
       accepted primitive waited over 100 cycles, against the five-cycle
       limit.
     - serious
     - The credit is taken at acceptance and ``geom_ready`` follows it. No
       stage after acceptance stalls. The slice queue holds six words.
     - Latency assertion in ``bin_broadcast``, in every run and under
       ``test=backpressure``
   * - 9
     - The 166.6 um tail table did not fit the 160 um centre column of a
       210 um die.
     - serious
     - Die about 442 by 221 um, centre column 171 um between the bands.
     - Run 005 and ``check_floorplan.tcl`` on the placed top: macros legal,
       tail table inside the centre column
   * - 10
     - A shared repeater at each channel mouth fed the nearer slice back over
       the band, so 660 wires crossed a stretch with about 620 tracks.
     - serious
     - No shared repeater: each copy of the broadcast register drives one
       trunk past both slices' pins.
     - Run 008: global route of the placed top, congestion of the south
       band
   * - 11
     - Scattered 8x8-pixel triangles that share no tiles yield about 95
       entries a batch, and the single-port tail table limits them to about
       357 million a second.
     - serious
     - None possible with one single-port tail table. The condition (at most
       64 entries a batch) is stated and the scattered rate recorded.
     - ``test=workload`` (``prim_rate_mps``), ``test=scattered``
   * - 12
     - Fixed first blocks span lists 0 to 2,047 whatever the screen, so a
       small pool was overrun.
     - minor
     - The pool must exceed 2,048 blocks. A smaller one sets ``POOL_SMALL``,
       and no write lands beyond the pool.
     - ``test=errors``: undersized pool
   * - 13
     - Two stacked 42 um masks with halos need 88 um, more than the slice's
       north half.
     - minor
     - The masks take the north 88 um, the input logic the rest.
     - Run 002 and ``check_floorplan.tcl`` on the placed slice
   * - 14
     - The next frame overwrote the previous frame's lists, list ends and
       primitive table before the consumer could read them, since block
       ``L`` is always list ``L``'s first block.
     - serious
     - Two L2 sets, alternating by frame. A frame writes nothing until its
       set has been released (Interface, section 5.1).
     - ``test=frames``: set hold and release
   * - 15
     - A slice that finished a frame early drained next-frame entries into
       the earlier frame's lists (W=59, H=33, full-screen last primitive).
     - serious
     - ``drain_ready`` held at each slice's frame end until the sweep.
     - ``test=frames``: W=59, H=33 case
   * - 16
     - Primitive IDs had no back-pressure. With the L2 stalled and the
       scissor rejecting every primitive, credits kept returning and IDs
       overflowed any buffer.
     - serious
     - ``geom_ready`` also counts ID buffer space, with the IDs in flight.
     - ``test=backpressure``
   * - 17
     - A box beyond the screen's right or bottom edge gave local indices of
       other tiles (W=60, box at x 1920: tile (0,2) set).
     - serious
     - The box is clipped to the screen, with or without a scissor.
     - ``test=large``: boxes beyond the edges
   * - 18
     - Slot sequence numbers wrap, so a slot last used long ago read as busy,
       and a state packet for it held ``geom_ready`` low for ever.
     - serious
     - A use count for each slot, which cannot wrap (Specification, section
       3.3).
     - ``test=slots``
   * - 19
     - Inclusive mode with no enabled rectangle had two readings, one of
       which rejects every tile.
     - serious
     - Both modes defined. With no rectangle enabled the discard test passes
       every pixel in either mode.
     - ``test=large``: inclusive mode with no rectangle

2. Late ECO
===========

The plan of the late ECO (Specification, section 12) was given, with the
requirements, the specification and the RTL patch, to a reviewer who had no
part in it, who worked concrete cases through it and measured some of them
on the frozen layout. Findings E1 to E3 are serious, E4 to E7 minor. Each
fix is in the specification or in ``eco/``. Where the last column names a
run of the ECO's sign-off without its verdict, that run has not been made
yet.

The findings are listed in the table below.

.. list-table:: Findings of the ECO review
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO bench checked the patched RTL against the frozen model, which
       ignores bits 255:251 that the frozen bench sets at random. Slot 0
       with bits 255:251 at 11111 and bit 244 at 0 bins its rectangles as
       inclusive in the RTL and as exclusive in the model; runs ``slots``,
       ``large`` and ``random,seed=11`` failed.
     - serious
     - Model and bench patches in ``eco/``, and the ECO design files list
       the patched copy first for included files, since the bench includes
       the model by a relative path.
     - The ECO bench at both levels
   * - E2
     - With a clock gate for each rectangle's range registers, their clock
       arrives about 27 ps later at FF, and 29 scan inputs from flip-flops on
       the register tree miss hold, the worst by 22.6 ps
       (``u_tile_test.stride[1]`` to ``range_rect_x_hi[14]/SI``).
     - serious
     - No clock gate: the range registers of rectangles 1 to 3 load by an
       enable of their own (Specification, section 12.2).
     - The ECO slice's sign-off (FF hold) and flat timing
   * - E3
     - The ECO's sign-off configurations had no ``[frozen]`` table and no
       goal of their own, so nothing checked that no frozen cell moves and
       that pins and outline stay as frozen.
     - serious
     - A ``[frozen]`` table and the ECO's goals in both configurations, and
       the project's own count of changed instances against 2%. The top's
       table starts from the frozen top's DEF, since its database is the
       frozen one byte for byte.
     - The ECO's sign-off at both levels: the slice's in run 045
       (``SIGNOFF PASS``, also with ``--release``), the top's with
       ``--release`` on release 1.0's build
       (``SIGNOFF PASS binner_eco: 31 passed``, no cell added, removed,
       resized or moved); both with ``--release`` in run 048 (release
       1.1), the top's with its ``[frozen]`` table; the count in its run
       record
   * - E4
     - The size estimate left out the scan inputs of the chain successors,
       the hold buffers of the new flip-flops and the frozen keep logic that
       loses its loads, and counted 99 range flip-flops where the frozen
       netlist has 93. The recount is about 316 to 340 instances.
     - minor
     - Section 12.5 recounted by kind.
     - The count in the ECO's run record
   * - E5
     - The chains hold 542 or 543 flip-flops, not 547 or 548, and joining
       each new flip-flop to its nearest chained neighbour would put up to 18
       of them on chains 6 and 7, where lane 244's flip-flops are (552
       against 542).
     - minor
     - Each chain takes three or four new flip-flops (section 12.4).
     - Scan shift simulation and the scan targets on the ECO slice
   * - E6
     - Each rectangle's range flip-flops sit on 5 to 10 leaf nets, so the
       leaf that a new clock gate would take its clock from was not named.
     - minor
     - No clock gate (E2).
     - None needed
   * - E7
     - A mixed set takes the footprint stage two cycles. The mesh workload
       with every state word mixed ran at 530.2 million primitives a second,
       against a goal of at least 530, while non-mixed sets run at 890.3.
     - minor
     - Stated in section 12.2; the ECO bench adds a mixed-set workload run
       whose rate is recorded.
     - The ECO bench's mixed workload run

The review found the rest of the plan to hold. The RTL patch binned as the
rule says in every corner case worked through cycle by cycle: a mixed set
with rectangle 0 disabled, disabled rectangles whose mode bit differs, empty
rectangles of either mode and all inclusive rectangles empty, an unwritten
slot, bit 255 at 0 with any bits 254:251, a first pass waiting for the
previous tile walk, back-to-back mixed primitives, a reset during a first
pass, and one credit per word. The newly read pins are reached at most
322 ps after the broadcast register's clock in all four placements (slice
0, bit 253), against the 450 ps budget, and the slice's input paths have
at least 311 ps of setup slack at SS. The extra gate on the clip stage's
advance leaves 215 ps of setup slack to the queue entries' clock-gate
enables and 99 ps to the queue control at SS.
