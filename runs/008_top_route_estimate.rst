.. ============================================================================
.. 008_top_route_estimate.rst  Global route of the placed top
.. ============================================================================

===================================
Run 008: top global route
===================================

Cause
=====

The plan's review found that a shared repeater at each channel mouth would
run the broadcast bundle back over the south band, with about 660 wires
through a stretch of some 620 tracks. The broadcast now leaves two register
copies at the south centre, each driving one trunk past both slices on its
side. Whether the south band and the centre column route was to be judged at
global route, before the clock tree.

Run
===

``make top-route-estimate`` routes the placed top of run 007 globally, on M2
to M7 with the flow's 25% layer adjustment. The clock and the scan enable are
still single unbuffered nets of 6,336 and 7,379 pins, which makes the figures
pessimistic. The router's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1154188        288818           25.02%             0 /  0 /  0
    M3             1463716        157653           10.77%             0 /  0 /  0
    M4             1126981        249548           22.14%             0 /  0 /  0
    M5             1132877         35986            3.18%             0 /  0 /  0
    M6              779154        113406           14.56%             0 /  0 /  0
    M7              778907           432            0.06%             0 /  0 /  0
    Total          6435823        845843           13.14%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 551378 um

Outcome
=======

No layer overflows anywhere on the die, the south band and the centre column
included, so no congestion map was written. The router took 4 min 29 s, most
of it in extra iterations that the two unbuffered nets cause. Usage by
region was not read; the figures are totals over the die.
