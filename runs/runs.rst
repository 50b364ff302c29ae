Runs
====

Each row is one run of the flow on a committed state. Times are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty. Before the clock tree is built the clocks are ideal and hold is not judged. Area is the standard-cell area without macros. A probe is a first global-route pass, before rip-up.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 9 9 8 9 7 12

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - first-placement
     - b1def09
     - ``corsica_bank``
     - placement
     - +4.1
     - 0
     - not run
     - not run
     - not run
     - 1,454
   * - first-placement
     - b1def09
     - ``corsica_alloc``
     - placement
     - -23.6
     - -29.8
     - not run
     - not run
     - not run
     - 6,515
   * - new-outline
     - 475a2c5
     - ``corsica_bank``
     - global route
     - +6.5 (CTS), -16.7 (GRT)
     - 0
     - +8.7 (CTS, FF)
     - 46,337 (probe)
     - not run
     - 1,546
   * - new-outline
     - 475a2c5
     - ``corsica_alloc``
     - global route
     - -22.6 (CTS), -53.4 (GRT)
     - -38 (CTS)
     - +8.6 (CTS, FF)
     - 8,775 (probe)
     - not run
     - about 6,500
   * - top-first-placement
     - c516b9f
     - ``corsica_pb``
     - global route (3 passes)
     - -1,359.6
     - -677,970
     - not run
     - 1,026,268
     - not run
     - 7,130
   * - top-real-abstracts
     - 4a4deb4
     - ``corsica_bank``
     - placement
     - +5.5
     - 0
     - not run
     - not run
     - not run
     - 1,459
   * - top-real-abstracts
     - 4a4deb4
     - ``corsica_alloc``
     - placement
     - +0.2
     - 0
     - not run
     - not run
     - not run
     - 6,509
   * - top-real-abstracts
     - 4a4deb4
     - ``corsica_pb``
     - placement
     - -383.8
     - -47,171
     - not run
     - not run
     - not run
     - see record
   * - targets-first
     - c56bc14
     - flat, all levels
     - partitions' clock tree, top placement (estimated parasitics)
     - -2,629.7
     - -15,003,872
     - -2,578.9 (SS), -2,466.0 (FF), no top tree
     - not run
     - not run
     - see record
   * - top-placement-closed
     - df5a1fd
     - ``corsica_pb``
     - placement
     - -2.3
     - -3.7
     - not run
     - not run
     - not run
     - see record
   * - scan-shift
     - c082430 (RTL)
     - ``corsica_pb``
     - placement
     - -240.1
     - -2,643
     - not run
     - not run
     - not run
     - see record
   * - top-clock-tree
     - 755bcc1
     - ``corsica_pb``
     - clock tree
     - -77.6
     - -14,655
     - -8.5 (SS), +3.0 (FF)
     - not run
     - not run
     - see record
   * - top-clock-tree (stitched placement)
     - d66b7b8
     - ``corsica_pb``
     - global route (first pass)
     - -179.1 (CTS), -284.9 (GRT)
     - -162,929 (GRT)
     - -20.2 (SS), -2.6 (FF) at CTS
     - 611,470 (probe)
     - not run
     - see record
   * - bank-route
     - 8d8612e
     - ``corsica_bank``
     - GDS, sign-off
     - +15.7 (CTS), -18.9 (GRT), +52.6 (final), -51.3 (sign-off)
     - -18.9 (GRT), -74.8 (sign-off)
     - +3.8 (sign-off, FF)
     - 0
     - 0
     - 1,575
   * - alloc-route
     - 7cc50d5
     - ``corsica_alloc``
     - placement (macros turned)
     - +0.6 (place), -17.5 (CTS)
     - -53.9 (CTS)
     - +3.2 (CTS, FF)
     - 4,841 (3 passes)
     - not run
     - 6,532
   * - alloc-route
     - 819d6a1
     - ``corsica_alloc``
     - GDS (trial route of two passes)
     - -7.7 (CTS), -79.5 (GRT), -86.2 (route)
     - -21.4 (CTS), -4,754 (GRT), -10,786 (route)
     - +9.2 (CTS, FF), -13.3 (GRT, FF), -12.2 (route, FF)
     - 0
     - 6,922 (router)
     - 6,514 (placed)
   * - top-new-bank
     - 582a63e (RTL), 9c6d6fa (tree stage)
     - ``corsica_pb``
     - clock tree
     - -0.03 (placed), -108.9 (CTS)
     - -2,011 (CTS, stage session)
     - +16.2 (SS), +9.8 (FF)
     - not run
     - not run
     - 4,283 (strip and channel)
   * - bank-signoff
     - 75d1a96
     - ``corsica_bank``
     - GDS, sign-off PASS
     - -0.8 (routed), +2.6 (ECO), +2.0 (sign-off)
     - 0
     - -25.9 (routed, FF), +5.1 (ECO, FF), +5.1 (sign-off)
     - 0
     - 0
     - 1,681
   * - alloc-signoff
     - 75d1a96
     - ``corsica_alloc``
     - GDS, sign-off
     - -119.3 (GRT), -101.3 (routed), -60.5 (ECO, sign-off)
     - -2,296.9 (ECO)
     - -52.9 (routed, FF), +8.1 (ECO, sign-off, FF)
     - 0
     - 0
     - 7,498
   * - top-global-route
     - e75a6a1, 75d1a96
     - ``corsica_pb``
     - global route (ten rounds)
     - -1.1 (placed), -38.4 (CTS)
     - -1,355 (CTS)
     - +10.0 (CTS, FF)
     - 18,895
     - not run
     - 4,286 (CTS)

   * - top-read-combine
     - 3210752
     - ``corsica_pb``
     - global route (50 rounds; 10 in a second run)
     - -0.4 (placed), -50.4 (CTS), -1,035.4 (50 rounds), -225.1 (10 rounds)
     - -2,008 (CTS)
     - +9.5 (CTS, FF)
     - 121 (50 rounds), 1,141 (10 rounds)
     - not run
     - 4,081 (CTS)

   * - top-read-combine (16 um rows)
     - 197c9ee
     - ``corsica_pb``
     - global route (ten rounds)
     - -4.8 (placed), -67.9 (CTS), -159.7 (GRT, before repair), -78.2 (GRT, after repair)
     - -9,641 (CTS), -1,929 (GRT)
     - +8.8 (CTS, FF), -68.8 (GRT, FF)
     - 54
     - not run
     - 4,179 (CTS)

   * - top-read-combine (16 um rows, fifty rounds)
     - 3f75918
     - ``corsica_pb``
     - global route
     - -128.9 (GRT, after repair)
     - -1,247 (GRT)
     - -10.1 (GRT, FF)
     - 0
     - not run
     - not measured

   * - alloc-tree
     - 0785998
     - ``corsica_alloc``
     - GDS, sign-off (FAIL on two new items)
     - -13.9 (CTS), -104.7 (GRT), -132.8 (routed), -134.8 (ECO), -127.0 (sign-off)
     - -8,270 (GRT), -1,587 (ECO)
     - +7.7 (CTS, FF), -32.6 (GRT, FF), +9.2 (ECO, FF), +7.8 (sign-off)
     - 0
     - 0 (router); 1 corner spacing at sign-off
     - 7,500.5 (sign-off)

   * - top-route
     - 832be97 (floorplan), 19f6133 (final)
     - ``corsica_pb``
     - GDS, sign-off
     - +0.3 (placed), -42.3 (CTS), -27.1 (GRT), -118.9 (routed), -106.6 (ECO), -113.6 (sign-off)
     - -3,581 (CTS), -140 (GRT), -11,961 (routed), -5,638 (ECO), -6,256 (sign-off)
     - +10.0 (CTS, FF), -58.0 (GRT, FF), -42.8 (routed, FF), -17.7 (ECO, FF), -24.0 (sign-off, FF)
     - 0
     - 0 (router, ECO); at sign-off 755 DRC markers in 319 of 1,591 windows and 2 LVS shorts
     - 4,075.2 (sign-off)
   * - freeze-signoff
     - b0b79be, d8e4095 (final)
     - ``corsica_bank``
     - GDS, sign-off PASS
     - +7.8 (CTS), -4.1 (GRT), -0.8 (routed), +2.6 (ECO), +2.0 (sign-off)
     - 0 (CTS), -4.1 (GRT), -0.8 (routed), 0 (ECO)
     - +5.9 (CTS, FF), -37.4 (GRT, FF), -25.9 (routed, FF), +5.1 (ECO, FF), +5.1 (sign-off, FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 1,680.6 (sign-off)
   * - freeze-signoff
     - b0b79be
     - ``corsica_alloc``
     - GDS, sign-off
     - -2.4 (CTS), -111.3 (GRT), -134.9 (routed), -140.2 (ECO), -134.7 (sign-off)
     - -5.0 (CTS), -6,262 (GRT), -3,964 (routed), -1,935 (ECO), -1,415 (sign-off)
     - +8.5 (CTS, FF), -15.8 (GRT, FF), -10.1 (routed, FF), +8.8 (ECO, FF), +8.8 (sign-off, FF)
     - 0
     - 1 short on M4 (router, ECO, sign-off); DRC and LVS pass
     - 7,480.2 (sign-off)
   * - freeze-signoff
     - b0b79be, d8e4095 (final)
     - ``corsica_pb``
     - GDS, sign-off
     - -0.24 (placed), -92.4 (CTS), -102.8 (GRT), -123.7 (routed), -176.6 (ECO), -179.3 (sign-off)
     - -0.3 (placed), -45,367 (CTS), -16,827 (GRT), -35,405 (routed), -19,005 (ECO), -21,030 (sign-off)
     - +9.9 (CTS, FF), -27.5 (GRT, FF), -27.6 (routed, FF), +3.1 (ECO, FF), +3.1 (sign-off, FF)
     - 0
     - 0 (router, ECO, final); DRC on 319 of 1,591 windows and LVS pass
     - 4,297.1 (sign-off)
   * - second-closure
     - 61f3ea4, 7536fd9
     - ``corsica_alloc``
     - GDS, sign-off
     - -19.7 (GRT, two rounds), -38.6 (routed), -41.4 (ECO), -38.6 (sign-off)
     - -421.4 (GRT), -333.9 (routed), -470.9 (ECO), -345.7 (sign-off)
     - -8.5 (routed, FF), +6.5 (ECO, FF), +6.5 (sign-off, FF)
     - 0
     - 1 (ECO); 1 short on M4 at sign-off; DRC and LVS pass
     - 7,479.6 (sign-off)
   * - second-closure
     - 61f3ea4, 7536fd9
     - ``corsica_pb``
     - GDS, sign-off
     - -59.5 (placed, with the partitions' clock margins), -59.9 (CTS), -7.3 (GRT, two rounds), -57.9 (routed), -49.4 (ECO), -58.3 (sign-off), -155.8 (flat)
     - -7,637 (placed), -6,479 (CTS), -11.3 (GRT), -1,252 (routed), -669 (ECO), -929 (sign-off)
     - +9.6 (CTS, FF), +6.5 (GRT, FF), -0.5 (routed, FF), +9.7 (ECO, FF), +9.7 (sign-off)
     - 0
     - 0 (router, ECO, final); DRC on 319 of 1,591 windows and LVS pass
     - 4,596.1 (sign-off)
   * - budget-closure
     - d3ab165
     - ``corsica_bank``
     - sign-off PASS (run freeze-signoff's database, budgets by interface)
     - +2.0 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0; DRC and LVS pass
     - 1,680.6 (sign-off)
   * - budget-closure
     - d3ab165, 18934e1
     - ``corsica_pb``
     - ECO (stopped by the router, DRT-1231)
     - -47.5 (placed, with the partitions' clock margins), -21.0 (CTS), -6.5 (GRT, three rounds), -55.9 (routed)
     - -277 (placed), -259 (CTS), -6.5 (GRT), -1,444.5 (routed)
     - +9.9 (CTS, FF), -24.9 (GRT, FF), -41.3 (routed, FF)
     - 0
     - 0 (router)
     - not measured
   * - budget-views
     - 18934e1 flow, bdefb16 ECO stage
     - ``corsica_pb`` (budget-closure's top)
     - sign-off FAIL (ECO retried once after DRT-1231)
     - -55.9 (routed), -30.3 (ECO, extracted), -30.3 (sign-off)
     - -1,444.5 (routed), -208.5 (ECO), -303.3 (sign-off)
     - -41.3 (routed, FF), -0.6 (ECO, FF), -4.5 (sign-off, FF)
     - 0
     - 0 (router); DRC (319 windows) and LVS pass
     - 5,262.2 (sign-off)
   * - budget-views
     - bdefb16
     - ``corsica_pb``
     - ECO (router stopped by hand, not converging: 5,113 violations after 8 passes)
     - -11.8 (placed, budget views), -104.3 (CTS), -97.5 (GRT, three rounds), -120.3 (routed, extracted); flat routed -54.0
     - -537.7 (placed), -32,744 (CTS), -3,153 (GRT), -32,813.9 (routed)
     - +9.8 (CTS, FF), -27.5 (GRT, FF), -38.4 (routed, FF)
     - 0
     - 0 (router, detailed route)
     - about 5,726 (CTS)
   * - write-repeaters
     - 7125165
     - ``corsica_pb``
     - ECO (router stopped by hand, not converging: 2,154 violations after nine passes of its second attempt)
     - -19.5 (placed, budget views), -95.1 (CTS), -31.3 (GRT, three rounds), -31.0 (routed, extracted); flat: every budget holds at GRT, routed late budgets hold and three early ones miss at FF
     - -24,133 (placed), -24,274 (CTS), -139.5 (GRT), -318.2 (routed)
     - +9.8 (CTS, FF), -26.7 (GRT, FF), -37.5 (routed, FF)
     - 0
     - 0 (router, detailed route)
     - 5,930.9 (CTS)
   * - repeater-span
     - scratch on 7125165
     - ``corsica_pb``
     - global route (trial, stopped as its detailed route began)
     - -13.1 (placed), -125.7 (CTS), -78.3 (GRT)
     - -67.2 (placed), -14,891 (CTS), -1,183.7 (GRT)
     - +1.7 (CTS, FF), -4.4 (GRT, FF)
     - 0
     - not run
     - 6,476.5 (CTS)
   * - repeater-chains
     - d4c1d57
     - ``corsica_pb``
     - sign-off (SIGNOFF FAIL: slack, levels and record, with gatesim, IR, clocks and electrical open)
     - -10.4 (placed), -102.2 (CTS), -55.0 (GRT), -75.3 (routed, extracted), -75.6 (after ECO, extracted); flat, routed: ``u_bank1`` -35.0 and ``u_bank3`` -29.2 late on ``write_enable[1]``
     - -13.2 (placed), -10,536 (CTS), -356.9 (GRT), -612.9 (routed), -590.8 (after ECO)
     - +1.2 (CTS, FF), -3.9 (GRT, FF), -12.1 (routed, FF), -13.0 (after ECO, SS) and -8.4 (FF)
     - 0
     - 0 (detailed route), 0 (ECO)
     - 6,413.2 (CTS)
   * - first-repeater
     - scratch on d4c1d57
     - ``corsica_pb``
     - global route (trial, stopped in its detailed route)
     - -14.3 (placed), -90.0 (CTS), -40.6 (GRT)
     - -25.3 (placed), -17,565 (CTS), -750.4 (GRT)
     - +9.8 (CTS, FF), -3.9 (GRT, FF)
     - 0
     - not run
     - 6,734.8 (CTS)
   * - enable-span
     - scratch on d4c1d57 (its changes committed as 948a007)
     - ``corsica_pb``
     - ECO (its final stage stopped)
     - -14.3 (placed), -89.1 (CTS), -46.5 (GRT), -46.6 (routed, extracted), -186.9 (after ECO, extracted: hold buffers sized on unestimated nets); flat, routed: every late budget holds, ``u_bank0`` -8.9 early at FF
     - -35.8 (placed), -48,144 (CTS), -2,087.5 (GRT), -1,906.6 (routed), -3,583.7 (after ECO)
     - +9.9 (CTS, FF), -5.1 (GRT, FF), -9.1 (routed, FF), -6.6 (after ECO, FF)
     - 0
     - 0 (detailed route), 0 (ECO)
     - 6,619.9 (CTS)
   * - eco-estimate
     - enable-span's routed top; ECO and final stages of 454c2d8
     - ``corsica_pb``
     - sign-off (SIGNOFF OPEN with the listed misses renewed and ``--record``; the first run FAIL on slack and record)
     - -38.8 (after ECO and final, extracted); flat, final: every partition's port budget holds (``u_bank1`` +1.7, ``u_bank3`` +4.8, ``u_bank0`` +13.0, ``u_bank2`` +17.6, ``u_alloc`` +11.3)
     - -882.4 (after ECO), -882.0 (final)
     - +11.6 (SS) and -4.6 (FF), after ECO and final
     - 0
     - 0 (ECO), DRC passes at sign-off
     - 6,686.6 (sign-off)
   * - full-trim
     - scratch on 454c2d8 (its tree stage with the trim of a28a040)
     - ``corsica_pb``
     - ECO (its router at 3,186 violations; final stage stopped)
     - -28.6 (GRT), -33.5 (routed, extracted), -33.1 (after ECO); flat, GRT: every partition's port budget holds (``u_bank0`` +6.8 the least)
     - -831.6 (GRT), -957.9 (routed), -779.1 (after ECO)
     - +10.0 (GRT, SS), -3.8 (GRT, FF), -14.0 (routed, FF), -10.2 (after ECO, FF)
     - 0
     - 0 (detailed route), 3,186 (ECO)
     - not read
   * - eco-reference
     - enable-span's routed top; ECO and final stages of 2d58823
     - ``corsica_pb``
     - sign-off (setup -4.0 ps at SS on 4 endpoints, hold met at every corner)
     - -65.4 (routed, read on the right reference), -38.8 (after ECO and final, against the budget views); flat, final: every partition's port budget holds (``u_bank1`` +1.7 the least)
     - -2,919.8 (routed), -913.5 (after ECO), -888.8 (final)
     - -19.6 (SS) and -15.5 (FF) routed, +11.8 (SS) and +3.8 (FF) final; +5.0 at sign-off
     - 0
     - 0 (ECO), DRC passes at sign-off
     - 6,682.8 (sign-off)
   * - grid-placement
     - 7e6c920 (first build 095e959)
     - ``corsica_pb``
     - global route (floorplan to global route on the new grid; IR estimated)
     - -2.65 (placement), -85.9 (tree), -62.5 (global route; first build -40.8)
     - -5.54, -28,033.1, -8,337.0 (first build -3,637.6)
     - -37.4 (SS) and -14.3 (FF) after the tree, -5.0 (SS) and -0.5 (FF) after the global route
     - 0
     - not run
     - 5,770.7 (placement), 6,750.5 (tree), 6,713.2 (global route)
   * - alloc-clock
     - c4ffc30 (record 836d8e2)
     - ``corsica_alloc``
     - GDS, sign-off (FAIL: one port register over the limit, two listed misses that had cleared, record)
     - +0.7 (placed, ideal), -14.9 (CTS), +0.1 (GRT, two rounds), -26.9 (routed), -57.7 (ECO, the flow's mode), -30.4 (final, func), -29.7 (sign-off)
     - -37.9 (CTS), 0 (GRT), -384.7 (routed), -462.3 (ECO), -155.3 (sign-off)
     - +6.6 (CTS, FF), -15.6 (GRT, FF), -20.4 (routed, FF), +7.3 (ECO, FF), +7.3 (sign-off)
     - 0 (23 at the old adjustment, stopped)
     - 0 (router, ECO); DRC and LVS pass
     - 7,110.9 (sign-off)
   * - bank-outline-1
     - 796509e
     - ``corsica_bank``
     - global route, stopped in its third round (113.4 um)
     - -14.5 (probe)
     - -14.5
     - -7.9 FF (probe)
     - 4,429 (probe); not cleared in 50 passes
     - not run
     - 1,653 (placed)
   * - bank-outline-2
     - 4774301
     - ``corsica_bank``
     - global-route probe (113.4 um)
     - -12.9
     - -12.9
     - -1.2 FF
     - 3,392 (probe)
     - not run
     - 1,653 (placed)
   * - bank-outline-3
     - 36f1c18, 2017f68, 0db911d
     - ``corsica_bank``
     - global route (113.4 um)
     - -61.5, -29.6, not read
     - -98.3, -29.6, not read
     - -41.6 and -38.4 FF, not read
     - 125, 0, not cleared in 50 passes (probes 795, 285, 1,287)
     - not run
     - 1,653, 1,643, 1,643 (placed)
   * - bank-guard
     - a967599 with the route-to-final stages of 705b077
     - ``corsica_bank``
     - final, sign-off (FAIL on the area goal alone)
     - +1.6 (sign-off)
     - 0
     - +6.4 FF
     - 0
     - 0
     - 1,653.8
   * - grid-review
     - 99cb1e4 on 1d007f1 (stages before that commit's M9 extension; IR on the placed top with the grid rebuilt by 99cb1e4)
     - ``corsica_pb``
     - global route (scratch build)
     - -1.39 (placed), -86.0 (CTS), -52.5 (GRT, after repair)
     - -9.96 (placed), -5,697.2 (CTS), -2,300.5 (GRT)
     - +9.7 (SS) and +10.0 (FF) after CTS; -2.0 (SS) and -2.4 (FF) after GRT
     - 0
     - not run
     - 5,781.1 (placed), 6,775.7 (GRT)
   * - top-partitions
     - 0bcc4aa (scratch, 6 threads)
     - ``corsica_pb``
     - global route (stopped there)
     - -75.4 (CTS), -42.3 (GRT)
     - -24,151.1 (CTS), -2,527.8 (GRT)
     - -26.2 (SS) and -9.4 (FF) after CTS; +10.0 (SS) and +7.6 (FF) after GRT
     - 0
     - not run
     - not read
   * - alloc-closure2
     - 347096d on alloc-clock's placement (c4ffc30)
     - ``corsica_alloc``
     - detailed route; ECO trials stopped
     - -3.3 (CTS), -1.4 (GRT), -15.5 (routed)
     - -337.9 (routed)
     - -23.2 (FF) routed
     - 0
     - 1 (V4 cut spacing at a macro pin edge)
     - 7,114.2 (CTS)
   * - alloc-eco-reroute
     - 9a24dd5 (ECO, every net routed again) on alloc-closure2's routed database (347096d)
     - ``corsica_alloc``
     - sign-off (SIGNOFF FAIL)
     - -15.5 (routed), -28.8 (sign-off, ``func``)
     - -337.9 (routed), -298.6 (sign-off)
     - -23.2 (FF) routed; -0.4 (FF) at sign-off
     - 0
     - 0 router violations (an ECO that kept unchanged nets ended at 539)
     - 7,158.9
   * - alloc-wirecap
     - e99f772 (from synthesis, 4 threads)
     - ``corsica_alloc``
     - global route (stopped)
     - +0.7 (placed), +1.3 (CTS), -15.7 (GRT, first repair round)
     - 0 (placed), 0 (CTS), -15.7 (GRT)
     - +21.0 (SS) and +5.6 (FF) after CTS
     - 43 gcells at the first route
     - not run
     - 7,185.5 (CTS)
   * - bank-rebuild
     - e2f8a77 (make bank-final from an empty folder, 4 threads)
     - ``corsica_bank``
     - final (not signed off)
     - -5.6 (GRT), -1.3 (ECO), -0.9 (final)
     - -5.6 (GRT), -0.9 (final)
     - +27.4 (SS) and +5.9 (FF) after ECO
     - 0
     - 1 (M4 short at a macro pin edge)
     - 1,788.0 (CTS)
   * - bank-keepout
     - def8730 (make bank-final from an empty folder, 4 threads)
     - ``corsica_bank``
     - sign-off (SIGNOFF FAIL: setup -0.9 ps; goal open)
     - -5.6 (GRT), +2.1 (ECO), +1.6 (final), -0.9 (sign-off)
     - -5.6 (GRT), 0 (final)
     - +26.1 (SS) and +5.7 (FF) after the final stage
     - 0
     - 0
     - 1,788.0 (CTS)
   * - top-end-to-end
     - e2f8a77 (to placement), 6adcdb3 (tree), 74ce5e1 (later stages); 8 threads
     - ``corsica_pb``
     - ECO (kept nets: stalled at 8,566 router violations; every net routed again: not ended when the session and its build cache were lost)
     - -6.0 (placed), -49.1 (CTS), -33.4 (GRT), -46.0 (routed), -43.6 (after the stalled ECO)
     - -9,503.6 (CTS), -1,495.4 (GRT), -2,192.0 (routed)
     - +9.9 (SS) and +7.9 (FF) after CTS; +0.8 and +5.0 after GRT; -10.1 and -35.0 routed
     - 0
     - 0 after the detailed route, 8,566 after the stalled ECO
     - 6,647.9 (CTS)
   * - clean-build
     - 690d892 to 6a257ac (make from an empty folder; 4 threads)
     - ``corsica_bank``
     - sign-off (SIGNOFF OPEN: goal open)
     - -0.3 (CTS), -57.6 (first GRT, overflow 137), -22.1 (GRT at 0.20), -23.7 (routed), +7.6 (final), +7.5 (sign-off)
     - -43.2 (routed), 0 (final)
     - +25.5 (SS) and +6.0 (FF) after the final stage
     - 0
     - 0
     - 1,653.0 (sign-off)
   * - clean-build
     - 690d892 to 6a257ac (make from an empty folder; 4 threads)
     - ``corsica_alloc``
     - sign-off (SIGNOFF FAIL: one V4 cut at a pin edge; setup listed)
     - -8.6 (CTS), -16.2 (GRT at 0.15), -29.7 (routed), -20.4 (ECO), -23.3 (final), -23.1 (sign-off)
     - -205.2 (final)
     - +24.9 (SS) and +8.2 (FF) after the final stage
     - 0 (first route at 0.20: 10, then a hung incremental route)
     - 4 after the final stage (sign-off counts 1)
     - 7,116.1 (sign-off)
   * - alloc-keepout-cut
     - 623320c (final stage; 4 threads)
     - ``corsica_alloc``
     - sign-off (SIGNOFF OPEN: setup listed)
     - -21.3 (final), -24.8 (sign-off)
     - -181.2 (final)
     - +24.6 (SS) and +8.2 (FF) after the final stage
     - 0
     - 0 in sign-off's check (the router's report lists 3)
     - 7,116.1 (sign-off)
   * - clean-build
     - 690d892 (to the ECO stage), 2099de3 (final stage); 12 threads
     - ``corsica_pb``
     - sign-off (SIGNOFF OPEN: every miss listed)
     - -9.5 (placed), -53.6 (CTS), -36.3 (GRT), -59.4 (routed), -43.0 (ECO and final, on the budget views), -18.2 (sign-off)
     - -8,426.5 (CTS), -1,762.0 (GRT), -5,503.9 (routed), -5,203.4 (final)
     - +9.4 (SS) and +9.3 (FF) after CTS; +0.9 and +10.0 after GRT; -12.3 and +7.1 final; -2.1 and +9.0 at sign-off
     - 0
     - 1 after the detailed route, 0 after the ECO and final stages
     - 6,746.4 (sign-off, the top's own cells)

Records of the runs that decided something:

* ``first-synthesis.rst``: cell counts of the first synthesis and the value of ``SUBBANKS``
* ``first-placement.rst``: the partitions' first placement, the allocator's outline and the allocation loop's pins
* ``partitions-new-outline.rst``: the partitions on their new outlines, the clock tree and the first global route
* ``top-first-placement.rst``: the top's first placement and global route, with planned abstracts
* ``top-real-abstracts.rst``: the partitions rebuilt and the top placed on their abstracts, with the control pins in the strip's middle
* ``top-placement-closed.rst``: the RTL changes that took the top's placement from -383.8 ps to -2.3 ps
* ``top-clock-tree.rst``: the top's H-tree and register tree, its failed runs, and flat timing on the three levels' trees
* ``top-global-route-probe.rst``: the first pass of the top's global route and where it overflows
* ``targets-first.rst``: the target scripts and flat timing on the databases before routing and the top's clock tree
* ``scan-recovery.rst``: the RTL with its assertions through scan shift and a joint reset, and the netlists' equivalence before and after the checks were held off in shift
* ``scan-shift.rst``: the top's own scan chains with their lockup latch and hop buffers, and the scan shift simulation of every level
* ``top-new-bank.rst``: the top rebuilt on the bank's new outline, with the sized clock gates
* ``bank-route.rst``: the bank's pin order, outline and macro orientation, its global and detailed route, GDS and sign-off
* ``alloc-route.rst``: the allocator's clock gates clocked late, its macros turned to the logic, a global route without overflow and a first detailed route
* ``bank-signoff.rst``: the bank's gate enable, port buffers and the ECO stage, and its first sign-off that passes
* ``alloc-signoff.rst``: the allocator's full detailed route, its ECO and its first full sign-off, with five misses pending
* ``top-global-route.rst``: the router's reading of the abstracts' M5 as a blockage of M6, and the top's global route without its timing-driven mode and non-default rules
* ``alloc-closure.rst``: the causes of the allocator's four sign-off misses, and trials up to the tree and the global route that did not close them
* ``top-read-combine.rst``: the west banks' read data combined before it crosses the die, the top's global route on it, and the strip's shortfall of west-east tracks
* ``alloc-tree.rst``: the allocator's tree settings in the flow, its second full route and sign-off, and its final views' later clock
* ``top-route.rst``: the allocator's origin on the top's tracks, the straps off the west pins, the top's first detailed route, ECO, GDS and sign-off
* ``freeze-signoff.rst``: every level rebuilt by ``make signoff`` from a clean checkout at RTL freeze, on the final outlines, and signed off
* ``second-closure.rst``: the top timed against its built tree at placement, repaired with larger buffers and routed by resistance, its ECO stage rerouting only what changed, and the allocator repaired twice on its global routes
* ``budget-closure.rst``: the bank's port budgets by interface and its sign-off on them, the slot select in copies, the top held to its partitions' input slew, and its ECO stage stopped by the router
* ``budget-views.rst``: the top's flow timed against the partitions' port budgets, the slot selects held beside their muxes, the ECO stage's router retried after DRT-1231, and sign-off of the top on the current RTL
* ``write-repeaters.rst``: the top's write commands repeated across the strip and its slot registers sized up, with trials on the top's clock tree that were not kept
* ``repeater-chains.rst``: the write commands' repeater chains rebuilt from their drivers at 80 um, the top's setup repair keeping its buffers, hold repaired at the global route, and the top's first ECO stage on the budgets that converged; trials on the first repeater and the enables' span
* ``eco-repairs.rst``: the top's ECO stage with its new nets estimated and its hold buffers held to setup, the first finished top on which every partition's port budget holds in flat timing, and the top rebuilt on that flow
* ``eco-reference.rst``: the ports' reference register chosen before the parasitics, which hid the top's last hold and egress setup misses from the flow, and the ECO and final stages on the right reference
* ``grid-placement.rst``: the top's power grid rebuilt for its 2.5% share, with its IR estimate calibrated on the old grid's sign-off, and the placed top's tree and global route on it
* ``grid-review.rst``: the new grid's fixes after its review (the strip's pairs off the partitions' pin edges, one rule for the edge bumps, M8 whole on the die), with its IR estimate, pin clearance and pin access
* ``top-partitions.rst``: the top from synthesis on the rebuilt bank and allocator, to a global route without overflow
* ``alloc-clock.rst``: the allocator's tree rebuilt with its clock gates on a level of their own and its pointer selects held at the write pins, which cleared its clock slew and M4 short and brought its mean latency to 275.2 ps
* ``bank-outline-1.rst`` to ``bank-outline-3.rst``: three attempts at the bank's 55% outline, each judged at global route with its congestion map
* ``bank-guard.rst``: the bank rebuilt with its checks armed after four cycles of reset, and its sign-off
* ``alloc-closure2.rst``: the allocator's loop gates cloned per leaf and its ECO stage on kept routes, to a detailed route
* ``alloc-keepout-cut.rst``: the allocator's V4 cut beside a pin-edge keep-out, routed away in the final stage, and its sign-off
* ``clean-build.rst``: every level from an empty build folder with the bank built to its sign-off budgets, the partitions' route settings and the final stage's reroute of the ECO's router violations
* ``alloc-loop-repeaters.rst``: repeaters on the allocation loop's long nets, tried to global route and not kept
* ``alloc-eco-reroute.rst``: that routed allocator through the ECO stage twice (kept nets, then every net routed again) and its sign-off, with the macro clock branch traced
* ``alloc-wirecap.rst``: the allocator's wires capped at 60 um against its long request net, stopped when its global route overflowed at the free lists' corners
* ``bank-keepout.rst``: the bank built by the committed flow from an empty folder, its M4 short at a macro pin edge, and V4 kept off the pin edges
* ``top-end-to-end.rst``: the top built in one run by the current flow on the rebuilt partitions, with the divider delay chain, far-sink leaves and the tree buffered every 50 um

The pictures ``corsica_pb_place.png`` and ``corsica_pb_congestion.png`` are copied from the build by ``make runs-pictures``. The top's placement picture is from the run top-new-bank, the congestion picture from top-first-placement. ``corsica_bank_place.png`` and ``corsica_alloc_place.png`` are the partitions' placements of the run top-placement-closed. ``corsica_bank_grt.png`` and ``corsica_bank_congestion.png`` come from the global route of the run bank-route, by ``make runs-bank-pictures``. ``corsica_pb_final.png`` is the final database of run clean-build's top (commit 2099de3), drawn by ``flow/corsica_pb/image.py`` (``make build/corsica_pb/6_final.png``). ``corsica_pb_grt_read_combine.png`` is the remaining overflow of the ten-round route of top-read-combine, drawn by ``flow/corsica_pb/image.py`` from that route's congestion report on the run's placement.
