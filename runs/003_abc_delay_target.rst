.. ============================================================================
.. 003_abc_delay_target.rst  ABC delay target below the period
.. ============================================================================

===================================
Run 003: ABC's delay target
===================================

Cause
=====

With ABC's target at the full period of 943 ps, the top's floorplan (ideal
clocks, no wires) already missed by 76 ps. Every one of the worst paths ran
through a counter increment that ABC had mapped as a chain of OR gates, for
example the event counters of the register crossing::

    Startpoint: u_cdc.counter[1][0]$_SDFFCE_PN0P_
    Endpoint:   u_cdc.counter[1][31]$_SDFFCE_PN0P_
      _50909_/Y (OR5x1_ASAP7_75t_SL)   136.66
      _50910_/Y (OR3x1_ASAP7_75t_R)    206.72
      ...        (13 more OR3x1)
      _51366_/Y (OA21x2_ASAP7_75t_R)   962.77
                                        -76.04   slack (VIOLATED)

ABC maps to its own delay estimate, which leaves out setup time, the 28 ps of
uncertainty, the 5% derate and the wires. At the full period it takes a
15-level chain as fast enough and keeps its slower cells. The RTL
(``counter[i] <= counter[i] + 32'd1`` in bin_cdc.sv) is not at fault: a 32-bit
increment fits the period easily.

Fix
===

``abc_target_ps`` in each level's setup went from 943 to 700. ABC keeps the
same structure and cell area, and chooses faster flavours on such paths
(SLVT cells at synthesis from 2,280 to 2,411 at the top, 1,872 to 1,991 in
the slice, both well under 32%).

Figures
=======

RTL of commit ``70e94f0``, slow corner, ideal clocks, with repair before
legalization as the place scripts then had it:

.. list-table::
   :header-rows: 1

   * - Level
     - ABC target (ps)
     - Floorplan WNS (ps)
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Placed cells
     - Cell area (um2)
   * - ``bin_slice``
     - 943
     - +29.5
     - +0.1
     - 0
     - 20,781
     - 3,235
   * - ``bin_slice``
     - 700
     - +108.8
     - -5.0
     - -16.4
     - 20,695
     - 3,228
   * - ``binner``
     - 943
     - -76.0
     - -3.6
     - -3.8
     - 31,962
     - 5,143
   * - ``binner``
     - 700
     - +124.4
     - -6.9
     - -9.6
     - 31,831
     - 5,132

Placement's repair closes both versions to within a few picoseconds, so the
placed figures do not tell them apart; the lower target was kept because it
hands placement a netlist that meets timing before any wire, and leaves less
to a repair that is slower at the top (7 to 9 minutes a run).

Unchecked
=========

No target between 700 and 943 was tried, nor any below 700.
