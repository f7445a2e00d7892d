.. ============================================================================
.. table.rst  Flow runs of both levels
.. ============================================================================

===================================
Flow runs
===================================

Runs 001 to 008 are at the slow corner (SS, 0.63 V, 100 C) with the SDC's
28 ps setup uncertainty, 5% derates and 10% on the SRAMs, ideal clocks and
placement parasitics. Their hold is the ideal-clock figure and is not
repaired before the tree. From run 009 on, clocks are propagated and hold is
the worse of SS and FF; runs 014 and 015 give the sign-off command's own
extracted figures (runs 016 and 017 are those sign-off runs). Overflow is
global placement's at its end, and global routing's from run 008. DRC is the
router's count. Area is the standard cells' own, taps and fill left out;
cells count standard cells without taps and fill. Run 012 is the change of
the global-route stage to a full second route after repair (run 011).

Runs 001 to 006 placed the top with a trial copy of its SDC that gave
``rst_n`` and ``presetn`` a zero input delay. The committed SDC does the same
since commit 1df80f5, and run 007 placed the top with it.

Runs 001 to 006 were made before the flow's first commit, 15a8547, which
holds the scripts of run 006; their commit column is empty. The RTL column
gives the RTL's commit at the time of the run.

.. list-table::
   :header-rows: 1
   :widths: 6 10 9 9 9 10 8 8 8 8 6 8 8

   * - Run
     - Date
     - Commit
     - RTL
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 001
     - 2026-12-24
     -
     - working copy
     - bin_slice
     - synthesis
     -
     -
     -
     -
     -
     - 2,860
     - 20,698
   * - 001
     - 2026-12-24
     -
     - e1c961a
     - binner
     - synthesis
     -
     -
     -
     -
     -
     - 4,387
     - 31,221
   * - 001
     - 2026-12-24
     -
     - e1c961a
     - binner
     - placement
     - +0.8
     - 0
     - +11.5
     - 0.10
     -
     - 5,143
     - 31,929
   * - 002
     - 2026-12-24
     -
     - working copy
     - bin_slice
     - placement
     - +14.8
     - 0
     - -3.9
     - 0.10
     -
     - 3,165
     - 20,202
   * - 002
     - 2026-12-24
     -
     - working copy
     - bin_slice
     - placement
     - +10.6
     - 0
     - +11.3
     - 0.10
     -
     - 3,167
     - 20,232
   * - 003
     - 2026-12-24
     -
     - 70e94f0
     - bin_slice
     - placement
     - +0.1
     - 0
     - +11.3
     - 0.10
     -
     - 3,235
     - 20,781
   * - 003
     - 2026-12-24
     -
     - 70e94f0
     - binner
     - placement
     - -3.6
     - -3.8
     - +12.3
     - 0.10
     -
     - 5,143
     - 31,962
   * - 003
     - 2026-12-24
     -
     - 70e94f0
     - bin_slice
     - placement
     - -5.0
     - -16.4
     - +11.3
     - 0.10
     -
     - 3,228
     - 20,695
   * - 003
     - 2026-12-24
     -
     - 70e94f0
     - binner
     - placement
     - -6.9
     - -9.6
     - +12.5
     - 0.10
     -
     - 5,132
     - 31,831
   * - 004
     - 2026-12-24
     -
     - 70e94f0
     - bin_slice
     - placement
     - +12.4
     - 0
     - +11.3
     - 0.10
     -
     - 3,228
     - 20,694
   * - 004
     - 2026-12-24
     -
     - 70e94f0
     - binner
     - placement
     - +10.4
     - 0
     - +12.5
     - 0.10
     -
     - 5,132
     - 31,832
   * - 005
     - 2026-12-24
     -
     - 70e94f0
     - binner
     - placement
     - +15.7
     - 0
     - +11.8
     - 0.10
     -
     - 5,128
     - 31,860
   * - 006
     - 2026-12-24
     -
     - 70e94f0
     - bin_slice
     - placement
     - +12.4
     - 0
     - +11.3
     - 0.10
     -
     - 3,228
     - 20,694
   * - 006
     - 2026-12-24
     -
     - 70e94f0
     - binner
     - placement
     - +15.7
     - 0
     - +11.8
     - 0.10
     -
     - 5,128
     - 31,860

   * - 007
     - 2026-12-24
     - 1df80f5
     - 09f68e2
     - binner
     - placement
     - +15.7
     - 0
     - +34.0
     - 0.10
     -
     - 5,128
     - 31,860

   * - 008
     - 2026-12-24
     - 69a1bba
     - 09f68e2
     - binner
     - global route
     -
     -
     -
     - 0
     -
     - 5,128
     - 31,860

   * - 009
     - 2026-12-25
     - 77ad912
     - 70e94f0
     - bin_slice
     - clock tree
     - +4.9
     - 0
     - +2.0
     -
     -
     - 3,489
     - 23,804

   * - 010
     - 2026-12-25
     - 77ad912
     - 70e94f0
     - bin_slice
     - detailed route
     - -0.2 (groute)
     - -0.2
     - +3.2
     - 0
     - 2
     - 3,581
     - 24,150

   * - 011
     - 2026-12-25
     - 77ad912
     - 70e94f0
     - binner
     - detailed route
     - +101.6 (extracted)
     - 0
     - -59.8
     - 0
     - 0
     -
     -

   * - 013
     - 2026-12-25
     - 77ad912
     - 70e94f0
     - both
     - routed ECO
     -
     -
     -
     -
     - 785,448 (stopped)
     -
     -

   * - 014
     - 2026-12-25
     - 77ad912
     - 70e94f0
     - bin_slice
     - final
     - -15.9
     - -273
     - -0.6
     - 0
     - 0
     - 3,574
     - 24,047

   * - 015
     - 2026-12-25
     - 77ad912
     - 70e94f0
     - binner
     - final
     - -1.7
     - -1.7
     - -5.0
     - 0
     - 0
     - 5,544
     - 34,923
   * - 016
     - 2026-12-25
     - 72b5717
     - 70e94f0
     - bin_slice
     - sign-off
     - -15.9
     - -273
     - -0.6
     - 0
     - 0
     - 3,574
     - 24,047
   * - 017
     - 2026-12-25
     - 72b5717
     - 70e94f0
     - binner
     - sign-off
     - -1.7
     - -1.7
     - -5.0
     - 0
     - 0
     - 5,544
     - 34,923

   * - 018
     - 2026-12-25
     - cc874db
     - 70e94f0
     - bin_slice
     - sign-off, pending list in place: OPEN
     - -15.9
     - -273
     - -0.6
     - 0
     - 0
     - 3,574
     - 24,047
   * - 019
     - 2026-12-25
     - d8857b0
     - 211ecd1
     - bin_slice
     - sign-off: FAIL (slew)
     - +10.5
     - 0
     - +1.5
     - 0
     - 0
     - 3,605
     - 24,526
   * - 022
     - 2026-12-25
     - 0daf85a
     - 211ecd1
     - bin_slice
     - run 020 after the ECO, sign-off: FAIL (clock-pin slew)
     - +22.0
     - 0
     - +2.9
     - 0
     - 0
     - 3,542
     - 24,718
   * - 024
     - 2026-12-25
     - ed19363
     - 211ecd1
     - bin_slice
     - run 023, sign-off: PASS
     - +20.4
     - 0
     - +2.8
     - 0
     - 0
     - 3,581
     - 25,249
   * - 021
     - 2026-12-25
     - 0daf85a
     - 211ecd1
     - binner
     - final, after the ECO
     - +4.5
     - 0
     - +0.7
     - 0
     - 0
     - 5,724
     - 37,013
   * - 025
     - 2026-12-25
     - 0daf85a
     - 211ecd1
     - binner
     - run 021, sign-off: FAIL (slew, port skew, IR)
     - +3.7
     - 0
     - +1.7
     - 0
     - 0
     - 5,724
     - 37,013
   * - 026
     - 2026-12-25
     - 537235b
     - 211ecd1
     - binner
     - run 025's layout, the ir check alone: VSS 1.51%, VDD 1.48%
     -
     -
     -
     -
     -
     -
     -
   * - 027
     - 2026-12-25
     - 03efc37
     - 211ecd1
     - bin_slice
     - run 023's routed slice after the ECO, 9 ps hold margin
     - +20.2
     - 0
     - +6.9
     -
     - 0
     - 3,595
     - 25,440
   * - 029
     - 2026-12-25
     - 03efc37
     - 211ecd1
     - bin_slice
     - run 027, sign-off: PASS
     - +20.2
     - 0
     - +4.2
     -
     - 0
     - 3,595
     - 25,440
   * - 028
     - 2026-12-25
     - 03efc37
     - 211ecd1
     - binner
     - final, after the ECO
     - +5.5
     - 0
     - -3.2
     - 0
     - 0
     - 5,767
     - 37,074
   * - 030
     - 2026-12-25
     - 03efc37
     - 211ecd1
     - binner
     - run 028, sign-off: PASS
     - +6.1
     - 0
     - +0.03
     - 0
     - 0
     - 5,767
     - 37,074
   * - 031
     - 2026-12-25
     - 982fc7f
     - 211ecd1
     - binner
     - clock tree, three buffers at each slice clock pin
     - +9.8
     - 0
     - -13.3
     -
     -
     -
     -
   * - 031
     - 2026-12-25
     - 982fc7f
     - 211ecd1
     - binner
     - global route
     - -13.4
     - -13.4
     - +2.7
     - 0
     -
     - 5,728
     - 36,525
   * - 031
     - 2026-12-25
     - 5e2efad
     - 211ecd1
     - binner
     - final, after the ECO and the swap stage
     - +10.1
     - 0
     - +3.8
     - 0
     - 0
     - 5,751
     - 36,845
   * - 032
     - 2026-12-25
     - 5e2efad
     - 211ecd1
     - binner
     - run 031, sign-off: PASS
     - +10.1
     - 0
     - +7.5
     - 0
     - 0
     - 5,751
     - 36,845
   * - 033
     - 2026-12-25
     - 2b40338
     - 211ecd1
     - bin_slice
     - clean checkout to GDS and views: identical to run 027
     - +20.2
     - 0
     - +6.9
     -
     - 0
     - 3,595
     - 25,440
   * - 034
     - 2026-12-26
     - ca4a28e
     - 211ecd1
     - bin_slice
     - make signoff, clean checkout: identical to run 027
     - +20.2
     - 0
     - +6.9
     -
     - 0
     - 3,595
     - 25,440
   * - 034
     - 2026-12-26
     - ca4a28e
     - 211ecd1
     - bin_slice
     - run 034's slice, sign-off: PASS
     - +20.2
     - 0
     - +4.2
     -
     - 0
     - 3,595
     - 25,440
   * - 034
     - 2026-12-26
     - ca4a28e
     - 211ecd1
     - binner
     - make signoff, global route
     - +1.4
     - 0
     - +4.7
     - 0
     -
     - 5,727
     - 36,518
   * - 034
     - 2026-12-26
     - ca4a28e
     - 211ecd1
     - binner
     - make signoff, final, after the ECO and the swap stage
     - +10.5
     - 0
     - +4.4
     - 0
     - 0
     - 5,751
     - 36,847
   * - 034
     - 2026-12-26
     - ca4a28e
     - 211ecd1
     - binner
     - run 034's top, sign-off: FAIL (one pin's slew)
     - +9.6
     - 0
     - +8.3
     - 0
     - 0
     - 5,751
     - 36,847
   * - 035
     - 2026-12-26
     - 6aea3d2
     - 211ecd1
     - binner
     - run 034's routed top, swap stage balancing the slice clocks
     - +10.5
     - 0
     - +4.4
     - 0
     - 0
     - 5,751
     - 36,847
   * - 036
     - 2026-12-26
     - fd4163c
     - 211ecd1
     - binner
     - design-wide slew limit, placement
     - +12.3
     - 0
     - +33.8
     - 
     - 
     - 5,212
     - 32,617
   * - 036
     - 2026-12-26
     - fd4163c
     - 211ecd1
     - binner
     - design-wide slew limit, tree
     - +10.7
     - 0
     - +4.2
     - 
     - 
     - 5,715
     - 36,883
   * - 036
     - 2026-12-26
     - fd4163c
     - 211ecd1
     - binner
     - design-wide slew limit, global route
     - -5.6
     - -29.2
     - -0.3
     - 0
     - 
     - 5,800
     - 37,520
   * - 036
     - 2026-12-26
     - fd4163c
     - 211ecd1
     - binner
     - design-wide slew limit, detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - 036
     - 2026-12-26
     - fd4163c
     - 211ecd1
     - binner
     - ECO: stopped, 170 routing violations after its reroute
     - -16.6 (before repair)
     - 
     - -8.5 (before repair)
     - 
     - 170
     - 
     - 
   * - 037
     - 2026-12-26
     - cf7cb02
     - 211ecd1
     - binner
     - run 036's routed top, ECO rerouting every net from its global route
     - +0.4
     - 0
     - +4.3
     - 
     - 0
     - 5,816
     - 37,735
   * - 037
     - 2026-12-26
     - cf7cb02
     - 211ecd1
     - binner
     - final, after the swap stage
     - +15.7
     - 0
     - +4.3
     - 
     - 0
     - 5,816
     - 37,735
   * - 037
     - 2026-12-26
     - cf7cb02
     - 211ecd1
     - binner
     - run 037's top, sign-off: PASS
     - +15.4
     - 0
     - +6.0
     - 
     - 0
     - 5,816
     - 37,735
   * - 039
     - 2026-12-26
     - b5c57c4
     - 211ecd1
     - bin_slice
     - make signoff, clean checkout: identical to run 034
     - +20.2
     - 0
     - +6.9
     -
     - 0
     - 3,595
     - 25,440
   * - 039
     - 2026-12-26
     - b5c57c4
     - 211ecd1
     - bin_slice
     - run 039's slice, sign-off: PASS
     - +20.2
     - 0
     - +4.2
     -
     - 0
     - 3,595
     - 25,440
   * - 039
     - 2026-12-26
     - b5c57c4
     - 211ecd1
     - binner
     - make signoff, final: identical to run 037
     - +15.7
     - 0
     - +4.3
     -
     - 0
     - 5,816
     - 37,735
   * - 039
     - 2026-12-26
     - b5c57c4
     - 211ecd1
     - binner
     - run 039's top, sign-off: PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 040
     - 2026-12-26
     - 315985d
     - 211ecd1
     - bin_slice
     - run 037's slice, sign-off with faults: PASS
     - +20.2
     - 0
     - +4.2
     -
     - 0
     - 3,595
     - 25,440
   * - 040
     - 2026-12-26
     - 315985d
     - 211ecd1
     - binner
     - run 037's top, sign-off with faults: PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 041
     - 2026-12-27
     - 3210a72
     - 211ecd1
     - bin_slice
     - make signoff, clean checkout, new machine
     - +20.2
     - 0
     - +6.9
     -
     - 0
     - 3,595
     - 25,440
   * - 041
     - 2026-12-27
     - 3210a72
     - 211ecd1
     - bin_slice
     - run 041's slice, sign-off: PASS
     - +20.2
     - 0
     - +4.2
     -
     - 0
     - 3,595
     - 25,440
   * - 041
     - 2026-12-27
     - 3210a72
     - 211ecd1
     - binner
     - make signoff, final
     - +15.7
     - 0
     - +4.3
     -
     - 0
     - 5,816
     - 37,735
   * - 041
     - 2026-12-27
     - 3210a72
     - 211ecd1
     - binner
     - run 041's top, sign-off: PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 042
     - 2026-12-27
     - 680d292
     - 211ecd1
     - bin_slice
     - run 041's slice, sign-off with the outline goal: PASS
     - +20.2
     - 0
     - +4.2
     -
     - 0
     - 3,595
     - 25,440
   * - 042
     - 2026-12-27
     - 680d292
     - 211ecd1
     - binner
     - run 041's top, sign-off with the outline goal: PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 043
     - 2026-12-27
     - d777f91
     - 211ecd1
     - bin_slice
     - make, clean checkout beside the ECO's files: every database as run 041's
     - +20.2
     - 0
     - +6.9
     -
     - 0
     - 3,595
     - 25,440
   * - 043
     - 2026-12-27
     - d777f91
     - 211ecd1
     - binner
     - make, clean checkout beside the ECO's files: every database as run 041's
     - +15.7
     - 0
     - +4.3
     -
     - 0
     - 5,816
     - 37,735
   * - 045
     - 2026-12-27
     - 98c7e39
     - 211ecd1 + ECO
     - bin_slice
     - ECO on run 041's slice, sign-off: PASS
     - +17.1
     - 0
     - +5.2
     -
     - 0
     - 3,634
     - 25,768
   * - 045
     - 2026-12-27
     - 98c7e39
     - 211ecd1 + ECO
     - binner
     - run 041's top with the ECO slice's views, sign-off: PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 046
     - 2026-12-27
     - 64bba1b
     - 211ecd1 + ECO
     - bin_slice
     - make signoff, clean checkout: frozen slice, PASS
     - +20.2
     - 0
     - +4.2
     -
     - 0
     - 3,595
     - 25,440
   * - 046
     - 2026-12-27
     - 64bba1b
     - 211ecd1 + ECO
     - binner
     - make signoff, clean checkout: frozen top, PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 046
     - 2026-12-27
     - 64bba1b
     - 211ecd1 + ECO
     - bin_slice
     - make signoff, clean checkout: ECO slice, --release PASS
     - +17.1
     - 0
     - +5.2
     -
     - 0
     - 3,634
     - 25,768
   * - 046
     - 2026-12-27
     - 64bba1b
     - 211ecd1 + ECO
     - binner
     - make signoff, clean checkout: ECO top, --release PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 047
     - 2026-12-27
     - 1823959
     - 211ecd1 + ECO
     - bin_slice
     - leaner ECO layout stage on run 041's slice, work folder, sign-off: PASS
     - +4.4
     - 0
     - +4.1
     -
     - 0
     - 3,630
     - 25,708
   * - 047
     - 2026-12-27
     - 1823959
     - 211ecd1 + ECO
     - binner
     - run 041's top with that slice's views, sign-off: PASS (power, IR and
       levels in a second run)
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 048
     - 2026-12-27
     - 0a38a17
     - 211ecd1 + ECO
     - bin_slice
     - make signoff, clean checkout: frozen slice, PASS
     - +20.2
     - 0
     - +4.2
     -
     - 0
     - 3,595
     - 25,440
   * - 048
     - 2026-12-27
     - 0a38a17
     - 211ecd1 + ECO
     - binner
     - make signoff, clean checkout: frozen top, PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 048
     - 2026-12-27
     - 0a38a17
     - 211ecd1 + ECO
     - bin_slice
     - make signoff, clean checkout: ECO slice, --release PASS
     - +4.4
     - 0
     - +4.1
     -
     - 0
     - 3,630
     - 25,708
   * - 048
     - 2026-12-27
     - 0a38a17
     - 211ecd1 + ECO
     - binner
     - make signoff, clean checkout: ECO top, --release PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 050
     - 2026-12-28
     - d3fa31b
     - 211ecd1 + ECO
     - bin_slice
     - make signoff, clean checkout, mended constraints: frozen slice, PASS
     - +20.2
     - 0
     - +4.2
     -
     - 0
     - 3,595
     - 25,440
   * - 050
     - 2026-12-28
     - d3fa31b
     - 211ecd1 + ECO
     - binner
     - make signoff, clean checkout, mended constraints: frozen top, PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735
   * - 050
     - 2026-12-28
     - d3fa31b
     - 211ecd1 + ECO
     - bin_slice
     - make signoff, clean checkout, mended constraints: ECO slice, --release PASS
     - +4.4
     - 0
     - +4.1
     -
     - 0
     - 3,630
     - 25,708
   * - 050
     - 2026-12-28
     - d3fa31b
     - 211ecd1 + ECO
     - binner
     - make signoff, clean checkout, mended constraints: ECO top, --release PASS
     - +15.4
     - 0
     - +6.0
     -
     - 0
     - 5,816
     - 37,735

Run 006 rebuilt both levels from an empty build folder with the flow as it
stands, and repeated runs 004 (slice) and 005 (top) to the cell: the slice
took 3 min 19 s from RTL through check_floorplan.tcl (``make ci-slice-place``),
the slice's views about a minute more, and the top 11 min 6 s. Utilization
at placement is 53.1% in the slice (72.58 x 165.00 um) and 62.7% at the top
(428.65 x 219.51 um, slices and tables counted), with SLVT at 3.1% and 2.6%
of cells.

.. list-table:: Records
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Record
   * - 001
     - 001_first_synthesis.rst
   * - 002
     - 002_slice_outline.rst
   * - 003
     - 003_abc_delay_target.rst
   * - 004
     - 004_repair_order.rst
   * - 005
     - 005_return_pins.rst
   * - 007
     - 007_reset_input_delay.rst
   * - 008
     - 008_top_route_estimate.rst
   * - 009
     - 009_slice_clock_tree.rst
   * - 010
     - 010_slice_route.rst
   * - 011
     - 011_top_layout.rst
   * - 013
     - 013_routed_eco.rst
   * - 014 to 017
     - 014_first_signoff.rst
   * - 019 to 025
     - 019_second_pass.rst
   * - 026 to 030
     - 026_third_pass.rst
   * - 031 to 033
     - 031_balanced_slices.rst
   * - 034
     - 034_clean_signoff.rst
   * - 035
     - 035_swap_balance.rst
   * - 036
     - 036_slice_pin_slew.rst
   * - 037
     - 037_eco_full_reroute.rst
   * - 038
     - 038_mask_update_checks.rst
   * - 039
     - 039_clean_signoff.rst
   * - 040
     - 040_sram_model_faults.rst
   * - 041
     - 041_clean_signoff_new_machine.rst
   * - 042
     - 042_outline_goals.rst
   * - 043
     - 043_frozen_rebuild.rst
   * - 044
     - 044_eco_netlist_change.rst
   * - 045
     - 045_eco_layout.rst
   * - 046
     - 046_release.rst
   * - 047
     - 047_eco_lean.rst
   * - 048
     - 048_release.rst
   * - 049
     - 049_constraints.rst
   * - 050
     - 050_release.rst
