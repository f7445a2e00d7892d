.. ============================================================================
.. 013_routed_eco.rst  Timing ECO on the routed databases
.. ============================================================================

===================================
Run 013: ECO on the routed layout
===================================

Cause
=====

Both routed levels meet setup with extracted parasitics but miss hold at
the fast corner: the slice by -11.3 ps (its input queue's port registers),
the top by -59.8 ps (return-bus and broadcast port registers). These hold
figures were read from extract_parasitics with two corners loaded, which
gives wrong slacks on this flow. Read back from the SPEF, the slice's
database of this run gives -0.8 ps (run 019's record). The ECO
stage was to repair them on the routed database: remove fill, start
incremental global routing, repair hold, legalize, drop the wires of every
net whose pins changed or moved, finish global routing, fill and route.

Run
===

Incremental global routing could not rebuild the routed nets' guides::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net ret_in[86].
    [WARNING GRT-0115] Global routing finished with congestion.

and detailed routing then met 785,448 violations in the slice and over a
million at the top at its first pass. Both runs were stopped.

Fix
===

None yet. The ECO stage now reports the routed layout's timing with
extracted parasitics and passes it on unchanged; the repair runs only with
``ECO_REPAIR=1``. The hold misses stand and are listed as open. A repair
with more hold margin before detailed routing, or an ECO that keeps the
router's guides, is the next step.
