.. ============================================================================
.. 009_slice_clock_tree.rst  First clock tree of the slice
.. ============================================================================

===================================
Run 009: slice clock tree and hold
===================================

Cause
=====

The first tree of the slice (``flow/common/cts.tcl`` on the placed slice of
run 006, hold margin 12 ps) met setup and hold but added 3,827 hold buffers,
18% of the slice's cells, and took the utilization from 53.1% to 56.0%.

Diagnosis
=========

The register arrivals were balanced: the clock gates' registers arrived at
240 to 260 ps and the free ones at 260 to 280 ps (slow corner, placement
parasitics). The hold buffers were sorted by the pin that they feed::

    SI      1643     scan input, fed straight from the neighbour's QN
    A/A1/B  1084     logic inputs ahead of the register
    D        320     register data, the input queue's port registers among them
    wd_in    182     mask SRAM write data (50 ps hold in its view)

Most shift paths are a bare QN-to-SI hop. At the fast corner such a hop
misses a 12 ps margin over the 8 ps uncertainty by a few ps, so each one took
a buffer. The scan enable was also found unbuffered: both modes hold it
constant, so repair never sees its 4,349 loads.

Fix
===

The hold margin went down to 5 ps at both levels. The clock tree stage now
lifts the case analysis on ``scan_en`` and repairs its net before the tree
(418 buffers), and the SDC's case is set again when it is read after the
tree.

.. list-table:: Slice after the tree, slow corner, placement parasitics
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 12 ps margin
     - 5 ps margin
     - 5 ps, ``scan_en`` buffered, run 010 outline
   * - Hold buffers
     - 3,827
     - 2,815
     - 2,751
   * - Cells
     - 24,816
     - 23,804
     - 24,150
   * - Utilization
     - 56.0%
     - 55.4%
     - 53.6%
   * - Setup WNS / hold WNS (ps)
     - +6.9 / +9.1
     - +4.9 / +2.0
     - +9.7 / +3.1

Not done: the tree's own figures (insertion and skew by corner) were read
from ``report_clock_latency`` with both corners loaded, whose minimum is the
fast corner's; the per-corner figures come from the final runs.
