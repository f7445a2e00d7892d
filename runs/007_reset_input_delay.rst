.. ============================================================================
.. 007_reset_input_delay.rst  Top placed with the committed SDC
.. ============================================================================

===================================
Run 007: reset input delay
===================================

Cause
=====

The top's SDC bounded ``rst_n`` and ``presetn`` by ``set_max_delay`` alone,
with no input delay. The flow's check after floorplan stops on any
unconstrained endpoint, and check_setup listed the first stage of each reset
synchronizer, so the top could only be placed with a trial copy of the SDC
(runs 001 to 006).

Fix
===

The committed SDC gives each reset a zero input delay on its own clock, keeps
the one-period ``set_max_delay``, and cuts the hold check from both ports,
since a synchronizer takes the level whenever it settles. ``signoff run
--early`` on the top's netlist then reports::

    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed

Figures
=======

Slow corner, ideal clocks, placement parasitics.

.. list-table::
   :header-rows: 1

   * - SDC
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - Trial copy (run 006)
     - +15.7
     - 0
     - +11.8
     - 31,860
   * - Committed, commit 1df80f5 (run 007)
     - +15.7
     - 0
     - +34.0
     - 31,860

Setup is unchanged. The ideal-clock hold figure rises because the reset
ports' hold checks are cut; hold is not repaired before the clock tree.
