.. ============================================================================
.. 010_slice_route.rst  First detailed route of the slice
.. ============================================================================

===================================
Run 010: slice detailed route
===================================

Cause
=====

The slice was taken through global and detailed routing for the first time,
with its outline sized for 53% at the end of the flow (``layout_growth``
1.10 in place of 1.01, die 75.924 x 165.00 um) and the tree of run 009.

Run
===

Global routing had no overflow on any layer (17.3% usage, most of it on M2
and M3). Repair on global-route parasitics took setup from -48.9 ps to
-0.2 ps. Filler placement first stopped on the flavoured rows::

    [ERROR DPL-0050] No fillers found for RVTN.

and now takes fillers and decaps of every flavour. Detailed routing on eight
threads took 49 min. It was down to 3 violations at its fifth pass, and the
last 2 stayed through all 64 passes::

    violation type: Metal Spacing
        srcs: inst:u_mask_even1.u_ram net:u_mask_even0.rd_out\[0\]
        bbox = (17.7760, 121.8720) - (17.8000, 121.9200) on Layer M4

Diagnosis and fix
=================

The two masks of each column were abutted, so the lower mask's top pin
(``rd_out[0]``) sits next to the upper mask's obstruction, and no M4 access
to it keeps the spacing. The masks of a column now stand 0.576 um apart
(``mask_stack_gap``, twelve M4 pitches), inside the unchanged outline.

With extracted parasitics, this layout showed +111 ps of setup slack at the
slow corner, and one hold miss at the fast corner (-3.5 ps, a mask's
``wd_in`` with its 50 ps hold). Its views served the top's first layout
(run 011), since the gap changes neither the outline nor the pins.

Not done: the run was not taken to a GDS or to sign-off.
