.. ============================================================================
.. 002_slice_outline.rst  Slice outline growth allowance
.. ============================================================================

===================================
Run 002: slice outline
===================================

Cause
=====

The slice's outline is computed at the floorplan from the scan netlist's cell
area, an allowance for what placement adds, and the four masks, for 53%
utilization at a fixed height of 165 um. The first placement used an
allowance of 10%, and came out at 50.6%, short of the target by more than the
two points that check_floorplan.tcl allows.

Placement takes out ABC's buffers and puts in about as many of its own::

    [INFO RSZ-0026] Removed 1952 buffers.
    [INFO RSZ-0027] Inserted 322 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 76 BUFx2_ASAP7_75t_L output buffers.
    [INFO RSZ-0038] Inserted 769 buffers in 96 nets.

so the placed cell area (3,165 um2) stayed within 0.4% of the scan netlist's
(3,177 um2). Taps (1,652) and spares (34 groups of six) add about 1.5%.

Fix
===

The allowance ``placement_growth`` in the slice's setup went from 1.10 to
1.01.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Allowance
     - Die (um)
     - Utilization
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
   * - 1.10
     - 75.28 x 165.00
     - 50.6%
     - 20,202
     - 3,165
     - +14.8
     - 0
   * - 1.01
     - 71.93 x 165.00
     - 53.0%
     - 20,232
     - 3,167
     - +10.6
     - 0

The slice is narrower than the plan's 76 um, so the top's die comes to about
428 um wide instead of 442, with the plan's channels and centre column. The
second placement was repeated from RTL by ``make ci-slice-place`` and gave the
same figures in 3 min 7 s.

Unchecked
=========

The allowance will need another look once the tree, hold repair and routing
add their cells; the 53% target is held at placement only.
