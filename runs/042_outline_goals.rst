.. ============================================================================
.. 042_outline_goals.rst  Run 042: sign-off with the frozen outline goals
.. ============================================================================

===================================================
Run 042: sign-off with the frozen outline as goals
===================================================

Cause
=====

The locked limits of both levels gained a goal on ``die_area_um2``: the
outline at RTL freeze, at most 12,528 um2 for the slice (75.924 x 165.000
um) and 96,370 um2 for the top (439.020 x 219.510 um). The project's copies
were taken from the lock unchanged (commit 680d292), and the sign-off command
ran on the frozen layout to show that the goals are read and met and that
the record check still passes.

Run
===

The command ran whole at both levels, every check included, on run 041's
layout: the build folder of run 041's clean clone, checked out at commit
680d292, whose RTL, scripts and constraints equal those of commit 3210a72
that built the layout (only the limits files, documents and a DRC window
counter differ). The slice ran first (``-j 6``, 11 min 13 s), then the top
(``-j 8``, 30 min 56 s), so that the top's levels check read the slice's new
report. No layout was rebuilt.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, rebuilt

The goals' items, from each level's ``report.json``:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Goal
     - Measured
     - Limit
   * - ``bin_slice``
     - ``die_area_um2``
     - 12,527.46 um2
     - at most 12,528
   * - ``binner``
     - ``die_area_um2``
     - 96,369 um2
     - at most 96,370
   * - ``binner``
     - ``bench_prim_rate_mps``
     - 890.3
     - at least 530

Every other figure equals run 041's: slice setup +20.2 ps and hold +4.2 ps,
top setup +15.4 ps and hold +6.0 ps, top power 158.6 mW, and the DRC samples
of both levels without a violation. The slice's count of passed checks rose
from 29 to 30 with the goals check, which had nothing to judge before; the
top already had its throughput goal.

Not run
=======

The project's own checks (scan shift, reset simulation, flat timing,
targets) were not run again, since no layout changed. Run 043 rebuilds the
frozen databases from a clean checkout to compare them with run 041's.
