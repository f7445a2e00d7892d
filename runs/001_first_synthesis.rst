.. ============================================================================
.. 001_first_synthesis.rst  First synthesis of both levels
.. ============================================================================

===================================
Run 001: first synthesis
===================================

Cause
=====

The specification's cell counts are estimates until the first synthesis, and
it leaves ``TILES_PER_CYCLE`` (2 to 8) to be chosen for the count nearest
21,000 cells a slice. Both levels were synthesized with the flow's settings:
read_slang, an empty adder map, Kogge-Stone carry chains, LVT flops, ABC over
LVT, RVT and SLVT with a delay target, and DFFHQx4 barred so that every flop
has a scan twin.

The parameter was set with read_slang's ``-G``, in build/dev_flow only. Yosys's
``chparam`` cannot re-elaborate a module that read_slang has built::

    ERROR: Module `bin_tile_test' is used with parameters but is not parametric!

Figures
=======

The first synthesis of each level, with ABC's target at the full period:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - SLVT cells
     - Cell area (um2)
     - Plan
   * - ``bin_slice``
     - 20,698
     - 4,354
     - 1,608 (7.8%)
     - 2,860
     - 21,000
   * - ``binner`` (own cells)
     - 31,221
     - 7,370
     - 2,280 (7.3%)
     - 4,387
     - 16,000

The slice at each ``TILES_PER_CYCLE``, on the RTL of commit
``70e94f0`` and ABC's target at 700 ps (run 003):

.. list-table::
   :header-rows: 1

   * - ``TILES_PER_CYCLE``
     - Cells
     - Flops
     - Cell area (um2)
   * - 2
     - 20,290
     - 4,258
     - 2,807
   * - 4
     - 21,152
     - 4,342
     - 2,916
   * - 8
     - 22,741
     - 4,504
     - 3,110

Outcome
=======

Four tiles a cycle comes nearest 21,000 (152 over); two is 710 under and
eight 1,741 over. The default of 4 stands unless the lead decides otherwise.

The top has nearly twice its planned cells and stands just under the locked
ceiling of 32,000. The largest shares of its flops are the primitive ID buffer
(1,448), the tail update (1,104), the return bus banks (864), the drain merge
(800), the broadcast (749) and the register crossing with its counters (719).
The specification's figure of 16,000 wants revising, or the RTL trimming.

Top constraints
===============

The flow stops at the top's floorplan, because the SDC bounds the two
asynchronous resets with ``set_max_delay -from`` but gives them no input
delay, and check_setup then reports them::

    Warning: There are 2 input ports missing set_input_delay.
      presetn
      rst_n
    Warning: There are 2 unconstrained endpoints.
      u_preset_sync.stage1$_DFF_P_/D
      u_rst_sync.stage1$_DFF_P_/D

The top's placed runs therefore read a trial copy of the SDC in the build
folder, with ``set_input_delay 0`` on each reset against its own clock
(``make top-place BINNER_SDC=...``). The SDC itself is to be fixed by its
owner.

Forty-eight slice pins are never read inside the slice and have no check in
its timing model: ``bcast_state[255:245]`` and ``cfg_height[7]`` of each
instance. The flow lists them in ``reports/*_unread_macro_inputs.txt`` rather
than failing on them.
