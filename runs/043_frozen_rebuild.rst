.. ============================================================================
.. 043_frozen_rebuild.rst  Run 043: the frozen databases rebuilt beside the ECO
.. ============================================================================

==============================================================
Run 043: the frozen databases rebuilt with the ECO's files
==============================================================

Cause
=====

The late ECO starts from the frozen routed and final databases, and adds
files to the repository: patches in ``eco/``, its design files, sign-off
configurations, scripts and make targets. The frozen stages must still build
exactly the databases that run 041 gave, so that ``make`` rebuilds the ECO's
start from the committed files.

Run
===

A clean clone of commit d777f91, which holds the ECO's specification, its
RTL patch, design files, sign-off configurations and the ``eco-sources``
target, with an empty build folder: ``make slice-final slice-abstract``
(38 min 43 s), then ``make handoff`` (91 min 33 s), at the committed thread
counts, beside other runs on the machine. ``sha256sum`` of every stage's
database and of the views was compared with run 041's record.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Files
     - Against run 041
   * - ``bin_slice``: ``1_synth.v``, ``2_floorplan.odb`` to ``5_4_swap.odb``,
       ``final.odb``, ``final.v``
     - every one equal
   * - ``bin_slice``: ``bin_slice.lef``, Liberty at SS, TT and FF
     - every one equal
   * - ``binner``: ``1_synth.v``, ``2_floorplan.odb`` to ``5_4_swap.odb``,
       ``final.odb``, ``final.v``
     - every one equal

The top's own views, which run 041's record does not list, came out as:

.. code-block:: text

   89f73b18164092852ba8d5a633e68c77824ce306323a202eb577e01e9c43f403  binner/binner.lef
   10dfc83d3860f6d87c05b3cc60192b2370ce5b037fbd63f802cad58c48b3ae49  binner/binner_fast.lib
   e827224b08bcaca8bdb502cd4662cec1254e4a9210c107c116797e6508ae6e8f  binner/binner_slow.lib
   6b8254b14708a76d25386c8f928b2cd9c63a8d5b0c1242d0103ca7eea787d147  binner/binner_typical.lib

The GDS and SPEF carry dates and were not compared.

Frozen stage inputs
===================

``tests/frozen/frozen_inputs.sh`` reads the stamp rules of both levels from
``make -pqn`` (20 stages, 51 input files) and compares each file's SHA-256
with ``tests/frozen/frozen_inputs.txt``, written by its ``--write`` at the
frozen commit's inputs. It runs in the landing checks. On a scratch copy of
the repository it failed, as it must, on a changed constraint file and on a
missing RTL file:

.. code-block:: text

   29c29
   < fd555da49aabaa2b34905e7e9c6a41e88d1b63980fab55d39f3246f6887a6b56  flow/sdc/bin_slice.sdc
   ---
   > 5cfb8c0dd929089a136c545944995968d8ec6efc4170dbd12a12dd9e924d7fae  flow/sdc/bin_slice.sdc
   frozen: a frozen stage's inputs differ from tests/frozen/frozen_inputs.txt (lines marked < are recorded, > are today's)

   frozen: stamp input rtl/slice/bin_drain.sv is missing

Not run
=======

The sign-off command and the project's own checks were not run on this
build, since every database equals run 041's, which both passed (runs 041
and 042).
