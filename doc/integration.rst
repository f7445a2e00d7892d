.. ============================================================================
.. integration.rst  Hand-off views and their use at the chip
.. ============================================================================

===========================================
Maryport-BIN tile binner: integration notes
===========================================

1. Hand-off views
=================

``make handoff`` delivers two designs side by side: the frozen design, built
from its RTL to GDS, in ``build/handoff/frozen/LEVEL/``, and the late ECO's
(section 4) in ``build/handoff/eco/LEVEL/``. Each level's folder holds the
files listed in the table below.

.. list-table:: Hand-off files of each level
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout with every standard cell's layout merged in. The fakeram macros
       are abstracts only and have no layout of their own.
   * - ``LEVEL.lef``
     - Abstract: outline, pins, and full obstructions on every layer that the
       level uses (M1 to M6 in the slice, M1 to M9 at the top).
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Timing model at SS, FF and TT, each written in a session with that
       corner alone, from the extracted layout with the clock tree
       propagated. The clock pin's tree delay is in the model as
       ``min_clock_tree_path`` and ``max_clock_tree_path``.
   * - ``LEVEL.v``
     - Netlist of the routed layout, fill and taps included.
   * - ``LEVEL.spef``
     - Parasitics extracted by OpenRCX with the platform's rules.
   * - ``LEVEL.sdc``
     - Constraints of both modes, selected by ``SIGNOFF_MODE`` (``func`` or
       ``shift``). Times are in ps and capacitances in fF.
   * - ``final.odb``, ``5_route.odb`` (frozen)
     - OpenROAD databases of the final layout and of the detailed route
   * - ``final.odb``, ``eco_route.odb`` (ECO slice)
     - OpenROAD databases of the final layout and of the ECO's detailed
       route of its changed nets
   * - ``final.odb`` (ECO top)
     - OpenROAD database of the final layout: the frozen top's, which the
       top's ECO stage keeps where nothing misses and stops otherwise

``build/handoff/MANIFEST.sha256`` gives the SHA-256 of every file, with
paths relative to ``build/handoff``, in the format of ``sha256sum``. The
hand-off is laid anew on every run, and ``make handoff-check`` reads it
against the manifest: a file changed, missing or not listed fails it.

The ECO slice's SDC is the frozen slice's, and so is the ECO top's. Both
designs have the same ports.

The timing models of both levels are written from an SDC without a driving
cell on the clock ports (``clk``, and ``pclk`` at the top), because the model
would otherwise count that cell into every arc and the chip's own tree
already drives the pins. Each clock arc is that of an ideal edge at the
clock port.

2. Clocks, modes and supply
===========================

``clk`` enters at the middle of the south edge and ``pclk`` beside it. In
``func`` the SDC holds ``scan_en`` at 0 at the port. In ``shift`` both clocks
run at 10 ns, the SDC holds the scan flip-flops' SE pins at 1, and
``scan_en`` is timed as a signal with the scan ports' budget, so that the
clock gates whose test enables it drives pass the clock to their registers.
A chip's scan timing with this SDC therefore times every register of both
levels. Port budgets count from the mean clock arrival at the port
registers, so the chip's tree must arrive at ``clk`` with the latency that
the top's model states.

The slice's ports are budgeted against the mean clock arrival at the
slice's registers, as listed in the table below. The slice's SDC sets the
same figures. Flat timing of both levels times the paths across them in all
four placements.

.. list-table:: Slice port budgets outside the slice
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Edge
     - ``func`` max
     - ``shift`` max
   * - ``rst_n``, ``bcast_*`` inputs (``bcast_state[255:0]`` included),
       ``cfg_*``
     - South
     - 450 ps
     - 5,000 ps
   * - ``bcast_credit``
     - South
     - 450 ps
     - 5,000 ps
   * - ``drain_ready``
     - North
     - 450 ps
     - 5,000 ps
   * - ``drain_valid``, ``drain_last``, ``drain_tile*``, ``drain_mask*``
     - North
     - 450 ps
     - 5,000 ps
   * - ``scan_in*``, ``scan_out*``
     - South
     - 450 ps
     - 5,000 ps

Every minimum is 0 ps. Each input is driven by a ``BUFx2`` and each output
sees 4 fF.

The top's supply pins are its M9 straps, 1.6 um wide at a 10.8 um pitch for
each rail. The sign-off feeds them from bumps on a 50 um array for each rail
with 16 um pads, the VSS array offset by 25 um in both directions
(Specification, section 9). A chip whose bumps stand elsewhere must repeat
the drop analysis.

3. Known limits
===============

A timing model's ``min_clock_tree_path`` and ``max_clock_tree_path`` give
only the level's earliest and latest register (141 and 238 ps at SS for the
slice), not their mean. The slice build writes the mean beside each view
(``bin_slice_CORNER_clock.txt``: 158.3 ps at SS, 98.3 ps at FF and
120.1 ps at TT for the slice of run 027), and the top's tree balances
against it. These figures assume a sharp edge at ``clk``: driven by a
buffer beside the pin, as in the top, the slice's registers arrive about
20 ps later in flat timing.

The fakeram macros of both levels have typical views only. Every figure that
rests on them is an estimate, and the SDC derates them by 10% each way. The
open items of the sign-off runs are listed in ``signoff/pending`` and in the
README.

4. Late ECO
===========

The ECO revision (Specification, section 12) changes only the slice. At the
top's ports nothing changes: ``geom_data`` already carries state-word bits
255:251 in the second beat of a state packet, and the top already drives
them to every slice. The slice then reads ``bcast_state[255:251]``, which the
frozen slice leaves unread, with the same 450 ps input budget as the other
broadcast pins, and its timing views gain setup and hold arcs on those pins.
Software that leaves bit 255 of every state word at 0 sees the frozen
revision's binning.

A primitive of a state word whose enabled rectangles have both modes takes
the slice's footprint stage two cycles, so a stream of such primitives runs
at one every two cycles, the rate of the throughput goal with no margin.

The ECO top's timing models are written from its layout with the ECO
slice's views, so they carry the slice's new arcs. The ECO top's layout is
the frozen top's, file for file, since nothing missed at the top with the
ECO slice's views; only its GDS differs, streamed with the ECO slice's. A
chip that holds the frozen top can take the ECO slice's GDS, LEF and views
in place of the frozen slice's, and keep the rest.

The ECO slice differs from the frozen one in these respects, each measured on
run 047's layout:

- 289 new cells, 4 spare cells connected and 21 removed, no frozen cell
  moved or resized other than by flavour, and 52 frozen cells in a faster
  flavour than before;
- 27 new scan flip-flops, so the eight chains hold 546 or 547 flip-flops
  each in place of 542 or 543;
- setup +4.4 ps and hold +4.1 ps inside the slice at sign-off, and at the
  top +15.7 ps and +7.9 ps with the ECO slice's views.
