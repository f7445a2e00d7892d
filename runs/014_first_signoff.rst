.. ============================================================================
.. 014_first_signoff.rst  Final layouts and the first whole sign-off runs
.. ============================================================================

===================================
Runs 014 to 017: first sign-off pass
===================================

Runs
====

Run 014 is the slice from RTL to GDS with the flow of commit 77ad912 (mask
gap, 53% sizing, the ECO stage reporting only). Its detailed route reached
0 violations at the fifth pass, in 39 min on eight threads. Run 015 is the
top's final stage on the routed layout of run 011. Runs 016 and 017 are
``signoff run`` of ``signoff/bin_slice.toml`` and ``signoff/binner.toml``,
whole, started before ``signoff/pending`` existed, so both end in
``SIGNOFF FAIL``.

The slice's first sign-off run stopped its bench, mutant, coverage,
gate-level and power checks at the build, because the top's bench, in which
the slice is tested, needs the top's SRAM models too::

    error run: the bench does not build: %Error-MODMISSING: rtl/top/bin_sram_tail.sv:14:3:
      Cannot find file containing module: 'fakeram7_2048x39'

``signoff/bin_slice.toml`` now names them, and run 016 is the run after
that change.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``bin_slice`` (run 016)
     - ``binner`` (run 017)
   * - Setup slack, worst mode and corner
     - -15.9 ps (34 endpoints)
     - -1.7 ps (one output)
   * - Hold slack, worst mode and corner
     - -0.6 ps (2 endpoints)
     - -5.0 ps (20 endpoints at FF)
   * - DRC, router violations
     - pass, 0
     - pass, 0
   * - LVS
     - pass
     - 441 open nets at the slice pins
   * - IR drop
     - 0.37% (limit 0.5%)
     - 1.39% (limit 2.5%)
   * - Power at TT, workload
     - 29.8 mW
     - 38.2 mW
   * - Utilization
     - 53.5%
     - 64.0%
   * - Clock latency and skew
     - 208 ps, 34 ps
     - 387 ps, 99 ps

The slice's setup misses are the update engine's fill flag fanning out to
the cache words (u_update.fill to cache_word, 90 loads behind two
buffers), which the repair on global-route parasitics left at -0.2 ps and
extraction moved to -15.9 ps. Its hold misses are two shift paths into the
input queue, under a ps. The top's hold misses are return-bus inputs into
the west bank, whose clock arrives later than the mean that the budgets
count from. The gate-level simulations fail at both levels in the first
cycles from a random start, where RTL assertions of the modules that stay
RTL are checked before the synchronized reset reaches them.

Run 018 repeated the slice's run with ``signoff/pending`` in place and
ended in ``SIGNOFF OPEN``, with the same figures. Not done: the top's run
was not repeated with the list, and the top was not rebuilt against the
final slice views (README, section 2).
