.. ============================================================================
.. 004_repair_order.rst  Timing repair after legalization
.. ============================================================================

===================================
Run 004: repair order
===================================

Cause
=====

The place scripts ran repair_design and repair_timing on the global
placement and legalized once at the end. At the top, repair_timing reported
no violation left, and the legalizer then undid it::

    [INFO RSZ-0098] No setup violations found
    ...
    max displacement           72.0 u

    ret_out[285] (output)                 490.00  496.87   -6.87 (VIOLATED)
    u_cdc.counter[9][31]$_SDFFCE_PN0P_/D  886.60  889.31   -2.71 (VIOLATED)

The long moves are most likely the return bus's port buffers: its pins then
ran the whole height of the west and east edges, and 144 of the 288 ``ret_in``
pins stood beside slice 0, where there are no rows. In the placed database 211
of the 288 ``ret_in`` buffers lie more than 20 um from their pin, the farthest
187 um (run 005 moves the pins).

Fix
===

Both place scripts now legalize after repair_design, repair timing on the
legal places, and legalize again. The second legalization moves cells by
0.2 um at most.

Figures
=======

RTL of commit ``70e94f0``, ABC's target at 700 ps, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Level
     - Order
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Cell area (um2)
     - Place step
   * - ``bin_slice``
     - repair, legalize
     - -5.0
     - -16.4
     - 20,695
     - 3,228
     - 2 min 21 s
   * - ``bin_slice``
     - legalize, repair, legalize
     - +12.4
     - 0
     - 20,694
     - 3,228
     - 3 min 7 s
   * - ``binner``
     - repair, legalize
     - -6.9
     - -9.6
     - 31,831
     - 5,132
     - 7 min 23 s
   * - ``binner``
     - legalize, repair, legalize
     - +10.4
     - 0
     - 31,832
     - 5,132
     - 8 min 20 s
