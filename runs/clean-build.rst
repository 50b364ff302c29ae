clean-build: every level from an empty build folder, the bank built to its sign-off budgets
===========================================================================================

``make signoff`` was started on an empty build folder at commit 690d892 (partitions at 4 threads, top at 12), whose partition flow is that of 1cfe590, where every stage began to read the bank's budget file. The netlists of that commit differ from the earlier ones in structure only (run scan-recovery). Each level then stopped at a stage that the commits below mend, and each level's chain was taken up again by make from its last good stage, so no stage ran on settings other than those committed.

Bank
----

Built to its budgets, the bank's tree read -0.3 ps at SS and its first global route, with the layers' usual quarter held back, was 137 gcells over capacity, most at the macros' pin edges and lower corners where the derating left no track (capacity 0, usage 1), at -57.6 ps. Trials on the same tree:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Global route of the bank, same netlist
     - overflow
     - setup at SS
     - time
   * - committed settings (0.25 held back)
     - 137
     - -57.6 ps
     - 1,019 s
   * - placement density 0.55
     - over (stopped in its extra iterations)
     -
     -
   * - routability-driven global placement
     - over (stopped in its extra iterations)
     -
     -
   * - 0.20 held back on M2 to M5 (kept, commit 30be364)
     - 0
     - -22.1 ps
     - 172 s

Detailed route 2,652 s, 0 violations. ECO on the extraction: -23.7 ps before repair, +1.7 ps after it on the output ``read_valid[3]``, 10 cells changed, every net routed again (2,445 s): -3.2 ps, 0 violations; final stage -1.4 ps. Sign-off failed on that output alone:

.. code-block:: text

   fail output_setup/func/SS: -0.001533 ns (at least 0), read_valid[3]$_SDFF_PN0_/QN to read_valid[3]; 2 of 1030 endpoints miss

The bank's ECO now repairs setup with a 5 ps margin (commit 573df7a). Second ECO: 12 cells, +7.8 ps after every net was routed again, and 2 router violations of one net at sub-bank 0's low-half pin edge (an M4 short with the macro and a V4 cut in the keep-out). The final stage now routes such nets again with the wires of the cells around them (commits 51b4b47, 7bc1111, 6a257ac): 0 violations, setup +7.6 ps and hold +25.5 ps at SS, +6.0 ps at FF.

``signoff run signoff/corsica_bank.toml --record -j 6`` on that database: SIGNOFF OPEN, 27 passed, the die-area goal open as listed. Setup +7.5 ps at SS, hold +6.0 ps, cell area 1,653.0 um2 (1,653.9 in run bank-keepout).

Allocator
---------

Tree -8.6 ps at SS. The first global route was 10 over capacity at three gcells between the free lists, and the incremental route after the repair ran 35 minutes on one thread without ending (runs alloc-clock and alloc-wirecap met the same). With 15% of each layer held back (commit 398774b): no overflow, 204 s, -16.2 ps after two repair rounds, hold -3.7 ps at FF. Detailed route 2,440 s, 0 violations. ECO: -29.7 ps and hold -5.7 ps at FF on the extraction, setup repair to +0.1 ps before the hold repair, 531 cells changed, every net routed again (2,549 s): -20.4 ps, 1 router violation (a V4 cut of ``net3634`` against the keep-out at a free list's pin edge, x = 72.0 um); final stage -23.3 ps. Routed again alone, the net kept its cut and took an M2 short (3 violations), and the router stopped once on a pin without an access point, which the ECO's retry cleared. With the wires of the cells within 2 um removed too, only that net was routed again, since the channel beside the macro holds no cell. Within 5 um, 644 nets were routed again and 4 violations remained on the same net: three V4 cuts at x = 71.988 um against the keep-out strip inside free list 0's pin edge (71.576 to 71.976 um), on the way to its ``wdata_in[5]`` pin, and the M2 short with ``net3657``. The router's pin access to that pin was not traced further.

``signoff run signoff/corsica_alloc.toml --record -j 6``: SIGNOFF FAIL, 26 passed. Setup -23.1 ps at SS on 19 endpoints (``request[2]`` into group 2's loop gate clones, listed), hold +8.2 ps, port skew and the output ports now met (their rows in signoff/pending are gone), cell area 7,116.1 um2. The routing check failed on one of the V4 cuts:

.. code-block:: text

   fail rules/Lef58CutSpacingTable/V4: 1 in .../routing/violations.txt: net3634 and obstruction: at 71.988 60.972 um

That cut is now listed in signoff/pending. The allocator was not signed off again after the row was added.

Top
---

Placement on the partitions' placed views: floorplan, global placement 172 s, placement 468 s, worst setup -9.5 ps with ideal clocks, 78% of the rows in use (run top-end-to-end: -6.0 ps).

The tree (12 threads, 316 s) on the partitions' final views: 7 divider chain buffers (the slow corner alone read ``axi_clk`` at 472.3 ps against ``clk`` at 465.7 ps with 8, so one came off), the allocator's branch with two delay cells, no chain buffer in front of the head. After its repair, setup -53.6 ps (TNS -8,426.5 ps) and hold +9.4 ps at SS and +9.3 ps at FF, against -49.1 ps (TNS -9,503.6 ps), +9.9 and +7.9 ps in run top-end-to-end. Global route 3,345 s, overflow 0 before and after the repair. Repair rounds: -36.4 ps (TNS -1,656.4 ps), -36.3 and -36.3 ps; final setup -36.3 ps (TNS -1,762.0 ps), hold +0.9 ps at SS and +10.0 ps at FF, against -33.4 ps (TNS -1,495.4 ps) in run top-end-to-end. The worst path still starts at lane 0's select copies, which clock at 553.5 ps against a register mean near 466 ps, and ends at ``u_bank3``'s write data. Detailed route 4,015 s at 12 threads: 20,548 violations after the first pass, then 4,690, 3,282, 339, 77, 11, 11, 2, 2 and 1 from the tenth pass to the last, an M3 spacing of the repeater net ``write_repeater_4455_net26769`` against ``u_alloc``'s edge at (279.72, 229.28) um. The ECO stage (12 threads, 5,237 s, started again in a new session from the detailed route) read -59.4 ps (TNS -5,503.9 ps) and hold -12.4 ps at SS, -2.0 ps at FF on the extraction; its slew repair put 190 buffers on 378 nets, its setup repair resized 93 cells and swapped pins on 84 and stopped at -41.6 ps (RSZ-0062), its hold repair resized 134 cells (RSZ-0064 at +0.4 ps), and 10 hold buffers were trimmed for setup; 776 new or resized cells, 813 routed nets with new pins, and the router ended on 0 violations. After the ECO: setup -43.0 ps (TNS -5,197.5 ps), hold -12.3 ps at SS and +7.2 ps at FF, against the partitions' budget views.

The top's final stage stopped on its first run (DRT-1231 on ``u_register_block.counter_value[476]``'s scan enable, in the router run that follows the move of three port buffers off the die's south edge row); it now sources the ECO's retry of the router (``flow/corsica_pb/final.tcl``), which cleared 40 nets on 15 cells around that pin, and the stage ended with 0 violations in 3,095 s: setup -43.0 ps (TNS -5,203.4 ps) and hold -12.3 ps at SS, hold +7.1 ps at FF. The top's final stage, GDS and final views ran with ``make -o build/corsica_pb/5_3_eco.odb top-final top-final-views`` on the allocator of run alloc-keepout-cut (see that record: the top's tree is not rebuilt for its 0.1 ps move). ``scripts/power_sources.py`` on the final database wrote the same feed points (72 bumps a rail; 493 points on VDD, 570 on VSS).

``signoff run signoff/corsica_pb.toml --record -j 14`` on that top: SIGNOFF OPEN, 25 passed, open slack, electrical, levels and goals, each on a listed row. Setup -18.2 ps at SS on 3 endpoints (``egress_handle[21]`` into egress lane 1's head register; +64.8 ps at TT, +110.3 ps at FF), hold -2.1 ps at SS on one endpoint in both modes (``scan_in[19]`` into the register block's ``counter_value[152]`` scan input; +6.8 ps at TT, +9.0 ps at FF), 3 slews over 320 ps (worst 329.5 ps), the bank's and the allocator's OPEN verdicts, and the outline goal. Routing (0 violations), DRC, LVS, gate simulations, clocks and IR pass; the rows for port-register skew, clock slew, gate simulation and IR drop were removed, since nothing failed under them. Cell area 6,746.4 um2 at the top's level, 351.5 mW. A first sign-off run on this database was stopped after its checks through IR had reported, since it failed on those four rows and on the hold miss before it was listed; the run above followed with the rows corrected.

``make scan-shift`` on the three final netlists: every chain shifts (bank 2, allocator 8, top 20). ``make targets`` on the final databases and these sign-off reports: SLVT share 0.15%, 7.21% and 21.78%, hold buffer area 6.87%, 6.44% and 7.98% (bank, allocator, top); tap spread 18.3 ps; latest ``clk`` register 560.5 ps (the allocator's ``head_index[1]`` in group 3) and ``axi_clk`` 520.7 ps at SS, both within their limits; flop skew 108.0 ps at SS (FAIL, from ingress lane 3's select copy ``select_q[0]``); IR drop 2.21% VDD and 1.97% VSS at the top, 2.67% with the allocator's 0.46%. Port budgets in flat timing: ``u_alloc`` +23.5 ps, and the banks miss, the east ones late at SS (``u_bank1`` -12.5 ps on ``write_data[708]``, ``u_bank3`` -9.8 ps on ``write_data[192]``, against the 65% budget that the bank is now built to) and the west ones early at FF (``u_bank0`` -0.4 ps, ``u_bank2`` -0.9 ps). The bank and channel figures at the floorplan are unchanged (50.52%, 16.02 um). The IR script ran again by hand once the sign-off report was written, since ``make targets`` had started before the run ended and found no report.

