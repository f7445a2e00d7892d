.. ============================================================================
.. 049_constraints.rst  Run 049: the two constraint faults, before and after
.. ============================================================================

==================================================
Run 049: clock-port driver and shift-mode clocks
==================================================

Run
===

``make signoff`` on a clean clone of commit 6a5ca28, whose SDCs carry both
mends, with the project's locked limits beside it, on the build machine
(15 cores), from 05:55 UTC. Its databases were then read with the SDCs of
commit 63f3bf7 (before the mends, ``git show 63f3bf7:flow/sdc/LEVEL.sdc``)
and with the mended SDCs of commit fcc3aa4, by the commands named below.
The mended SDCs of 6a5ca28 and fcc3aa4 differ only for a netlist without
scan flip-flops, which no layout stage reads.

The run's layout stages read the SDCs in ``func`` with the views unwritten,
where neither mend changes a constraint, and every database came out byte
for byte as in release 1.1 (run 048):

.. code-block:: text

   8edbaf08d0bdecab2bce1c029110de630f562bb6af5201ed86d742340f3b32e6  bin_slice/5_route.odb
   80dfbb66ff1473b5ea8d78911bd5a9054a0539f498e2d316be27c453bf5fefc4  bin_slice/final.odb
   59c9631be767fe6c605274cf07401b2990d5a959524e8a0ac70c822fde3643e1  binner/5_route.odb
   f9a9178e82548bda94e71e5d8fa2d91266de4d97efbf01ca8d8005cafa31cd6c  binner/final.odb
   94d7ee80ece5fea5fb2f4f4b927720fdcf357a31ee1ca7e94691086574ebc737  eco/bin_slice/eco_place.odb
   05223e6d38b4840e5650efea3462806162fde705dcc605c99978a085d50145ce  eco/bin_slice/final.odb
   76739deca533f94192787222b2d9c056e94534e602b13d61302175fbba33e429  eco/bin_slice/final.v

1. The top's timing models and the clock-port driver
====================================================

Before the mend the top's SDC set its BUFx2 driving cell on every input,
``clk`` and ``pclk`` included, also while the views were written. The top's
SS and FF models of the frozen top were written again from the old SDC, one
corner a session, and compared with the run's own (``LEVEL=binner
BUILD_DIR=build/binner BINNER_SDC=OLD VIEW=lib CORNER=C STAGE=final
VIEW_DIR=DIR openroad -exit flow/common/abstract.tcl``, then
``flow/common/model_arcs.py OLD.lib NEW.lib``). Both have 4,224 clock
arcs, the same arcs. The change of each at its first table entry, after
less before:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Arcs
     - ``clk``, SS
     - ``clk``, FF
     - ``pclk``, SS
     - ``pclk``, FF
   * - Clock to output (511 and 35)
     - -38.8 to -39.1 ps
     - -15.3 to -15.5 ps
     - -30.0 ps
     - -11.8 ps
   * - Hold of inputs (463 and 46)
     - -38.8 to -39.1 ps
     - -15.3 to -15.5 ps
     - -30.0 ps
     - -11.8 ps
   * - Setup of inputs (464 and 47)
     - +34.8 to +35.1 ps
     - +14.1 to +14.3 ps
     - +28.0 ps
     - +11.3 ps
   * - Output transitions
     - unchanged
     - unchanged
     - unchanged
     - unchanged

Every arc moved by one figure for each clock and corner: the driver's
delay into the clock root's load. The old models therefore gave the chip
input setup requirements about 35 ps too small at SS, and clock-to-output
times and hold requirements about 39 ps too large, which made hold at the
receivers of ``ret_out``, ``geom_ready`` and the AXI outputs look 15.5 ps
better at FF than it is. Examples at SS, before and after: ``clk`` to
``ret_out[0]`` rising 722.1 and 683.0 ps, ``ret_in[249]`` hold 258.0 and
218.9 ps and setup -219.8 and -184.7 ps, ``pclk`` to ``apb_pready`` 244.8
and 214.8 ps. The mean register clock arrival that the view session writes
beside each model fell from 399.77 to 362.59 ps (``clk``, SS), 112.98 to
83.89 ps (``pclk``, SS), 244.88 to 229.93 ps and 63.84 to 52.27 ps (FF).
The ECO top's models, compared the same way, moved by the same figures.

In the view session with the mended SDC, the path to ``ret_out[0]`` starts
at ``clk`` with zero slew and a clock network delay of 386.0 ps, which is
the top's own tree; with the old SDC the same path starts 427.1 ps late
(``/tmp`` session of ``flow/common/session.tcl`` with ``WRITE_VIEWS`` set,
``report_checks -to ret_out[0]``). The models now time an ideal edge at
the clock ports.

2. Registers behind test-enabled clock gates in shift
=====================================================

Before the mend both SDCs held ``scan_en`` at 1 at the port in ``shift``,
and the clock gates' test enables followed it. ``make shift-registers``
(``flow/common/shift_registers.tcl``) reads each finished design in
``shift`` with the kit's Liberty and counts the flip-flops whose D or SI pin
has a hold check; ``BIN_SLICE_SDC`` or ``BINNER_SDC`` named the old SDC for
the counts before.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Design
     - Flip-flops
     - Timed before (untimed)
     - Timed after (untimed)
   * - Frozen slice
     - 4,377
     - 2,530 (1,510 queue entries ``u_in.g_entry[*].word[*]``, 302 of
       the input register ``u_in.input_word``, 35 spares)
     - 4,342 (35 spares)
   * - ECO slice
     - 4,404
     - 2,539 (1,525 queue entries, 305 of the input register, 35 spares)
     - 4,369 (35 spares)
   * - Frozen top
     - 7,370
     - 6,741 (314 each of ``u_broadcast.west_*`` and ``east_*``, and
       ``u_rst_sync.stage1``, whose scan input comes from a broadcast
       register)
     - 7,370
   * - ECO top
     - 7,370
     - 6,741 (as the frozen top)
     - 7,370

A spare flip-flop's data and scan inputs and its SE pin are tied, so it
has no path in either mode.

The sign-off command times its own copy of the kit's sequential Liberty,
in which the clock gates' clock-to-output arc has no condition, so its
``shift`` timing clocked these registers with the old SDCs too: a
``signoff run --only timing`` of the frozen slice with the old SDC (in
``/tmp``) reads hold in ``shift`` into ``u_in.g_entry[3].word[153]/SI``
(+15.1 ps at SS) and setup, hold and the other slack items in ``shift``
equal to the mended run's, but for the new setup paths from ``scan_en``
to the clock gates' test enables (+4,277.9 ps at SS, the worst setup in
``shift``). The fault was in the SDCs as handed off, which OpenSTA with the
kit's Liberty, the project's own flows and a chip's scan timing read
without that copy. The six slice clock gates' test enables, and the top's
four, are now timed endpoints; the sign-off command counts 18,146 (frozen
slice) and 18,254 (ECO slice) endpoints, from 18,140 and 18,248, and two
case analyses (``func`` at the port, ``shift`` at the SE pins) where there
was one. Its record check failed on these two figures until they were
recorded again (``signoff run --only timing --record``).

The guard in the shift case, which stops a scan netlist whose SE pins are
all tied, was seen to stop: ``tests/sdc/shift_guard.tcl`` moves every SE
pin of the routed slice onto a spare's tie net in memory and reads the SDC
in ``shift``, which stopped with "no scan flip-flop's SE pin is driven for
shift".

3. Steps
========

The run's own steps at commit 6a5ca28, in order:

- The frozen slice to GDS and views passed (45 min).
- Its sign-off passed every check but the record: exceptions 2 against 1
  recorded, and the timed endpoints (``SIGNOFF FAIL``, 29 passed).
- The ECO slice with its views passed (70.6 min, beside CI and the top).
- The frozen top with its views passed.
- The top's sign-off passed every check but two: the record (exceptions 9
  against 8, timed endpoints 33,818 against 33,814) and levels, which
  reads the slice's verdict of this run. Setup +15.4 ps, hold +6.0 ps,
  158.64 mW, as in release 1.1.
- The ECO slice's sign-off was stopped by hand, since its record had been
  renewed.
- The ECO top and its views passed in 7 min.
- Scan shift, the reset simulation, flat timing (which now reads the SDC's
  own shift case) and the targets passed on the frozen design.
- The run was then stopped by hand before the ECO top's sign-off and the
  ECO design's own checks, to free the machine for run 050.

The four records were renewed from this run's databases with ``signoff
run --only timing --record``; each of the four timing runs passed its 8
checks. Only the exception and endpoint counts moved.
