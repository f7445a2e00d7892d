.. ============================================================================
.. 005_return_pins.rst  Return bus pins in the north band
.. ============================================================================

===================================
Run 005: return bus pins
===================================

Cause
=====

The top's first floorplans spread ``ret_in`` over the whole west edge and
``ret_out`` over the whole east edge. Slices 0 and 3 stand a margin and a halo
from those edges, so the rows there stop at the slices' row, and half of each
bus had its port buffer legalized far from its pin (run 004)::

    ret_in pins beside the slices: 144
    ret_in loads 288, farther than 20 um: 211, max 186.732 um
    max displacement           72.0 u

The specification puts the return bus and its three register banks in the
north band, so its pins belong there too.

Fix
===

The top's floorplan restricts ``ret_in`` and ``ret_out`` to the part of their
edge above the slices, and places pins on M4 and M6, since 288 pins at two
M4 tracks apart do not fit in 28 um. check_floorplan.tcl holds them to the
band.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Pins
     - First legalization, largest move
     - Buffers over 20 um from their pin
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Place step
   * - Whole edge
     - 72.0 um
     - 211 of 288
     - +10.4
     - 0
     - 31,832
     - 8 min 20 s
   * - North band
     - 14.7 um
     - 118 of 288
     - +15.7
     - 0
     - 31,860
     - 7 min 3 s

Unchecked
=========

Pins on M6 at the top's edge have not been routed yet. 118 input buffers
still sit over 20 um from their pin; why global placement put them there was
not examined.
