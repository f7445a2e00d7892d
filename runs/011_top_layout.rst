.. ============================================================================
.. 011_top_layout.rst  First routed top level
.. ============================================================================

===================================
Run 011: top level to detailed route
===================================

Cause
=====

The top was taken from synthesis through detailed routing for the first
time, at the 2:1 outline (439.02 x 219.51 um, centre column 107.00 um) and
with the slice views of run 010 (``SLICE_VIEW_DIR``), since the slice's gap
change kept its outline and pins. Those views carry the slice's own tree:
``max_clock_tree_path`` 204 ps at SS and 133 ps at FF.

Run
===

The tree builder put the four slice clock pins and the broadcast's four
clock gates on one tree and the registers on another, and balanced the two
with 45 delay buffers. At the slow corner, with placement parasitics, the
top's registers arrived at 450 to 550 ps and the slice pins at 235 to 268 ps,
which with the slices' own tree puts both near 500 ps. The first global
routing stopped in hold repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (421, 340) usage=65525 limit=3300

The usage count had wrapped below zero during incremental routing. The
repaired design is now routed again from scratch instead (run 012 is that
change, made for both levels).

.. list-table:: Top, slow corner
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Placement
     - +7.2
     - +26.2
     - 31,929 cells
   * - Clock tree
     - +6.8
     - -21.8
     - 1,415 hold buffers, 732 on three constant nets
   * - Global route, before repair
     - -43.0
     - -20.6
     - no overflow, 13.7% usage
   * - Global route, repaired
     - -29.2
     - 0.0
     - 244 more hold buffers
   * - Routed, extracted
     - +101.6
     - -59.8
     - 0 router violations after 6 passes, 89 min on 6 threads

The hold misses of the routed top are port paths at the fast corner, most
of them ``ret_in`` into the west return bank (-24.8 to -35.7 ps), where the
bank's clock arrives later than the mean that the budgets count from.
Setup reads 130 ps better after extraction than at global route, so the
global-route estimate is pessimistic here.

Not done: the slices' own timing inside the top was not read in this run;
flat timing covers it.
