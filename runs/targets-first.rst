First run of the target scripts
===============================

The target scripts of commit c56bc14 were run on the databases that exist so far, copied from the shared build: both partitions through the clock tree (``4_cts``) and the top through placement (``2_floorplan``, ``3_place``, on the partitions' placed abstracts). No level is routed, the top has no clock tree and no sign-off run has been made, so the final databases that ``make targets`` reads are missing. Each script was therefore run twice: through ``make targets``, where every target that needs a final database, the top's tree, flat timing on sign-off views or a sign-off report fails as it cannot run, and on the stage that exists, given as its stage argument. Flat timing ran on the estimated views (``make flat-timing-estimated``: each level's netlist and placement-estimated SPEF from ``4_cts`` and the top's ``3_place``), in sta with 2 threads, in about 5 minutes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 16 18

   * - Target
     - Database
     - Figure
     - Limit
     - Result
   * - SLVT share, bank
     - ``4_cts``
     - 0.17%
     - 32%
     - pass
   * - SLVT share, allocator
     - ``4_cts``
     - 7.00%
     - 32%
     - pass
   * - SLVT share, top
     - ``3_place``
     - 5.92%
     - 32%
     - pass
   * - hold buffer area, bank
     - ``4_cts``
     - 11.33%
     - below 10%
     - fail
   * - hold buffer area, allocator
     - ``4_cts``
     - 5.78%
     - below 10%
     - pass
   * - hold buffer area, top
     - ``3_place``
     - 0% (no hold repair yet)
     - below 10%
     - not judged
   * - starting utilization, bank
     - ``2_floorplan``
     - 51.90%
     - 52.25 to 57.75%
     - fail
   * - starting utilization, allocator
     - ``2_floorplan``
     - 59.00%
     - 53.2 to 58.8%
     - fail
   * - plain channel width
     - top ``2_floorplan``
     - 10.00 um
     - 10 um
     - pass
   * - tap arrival spread
     - top ``4_cts``
     - missing
     - 20 ps
     - cannot run
   * - insertion delay
     - flat, estimated
     - 4,681 ps (``clk``), 1,333 ps (``axi_clk``)
     - 595 ps, 714 ps
     - fail, no top tree
   * - flop skew
     - flat, estimated
     - 4,585 ps
     - 100 ps
     - fail, no top tree
   * - port budgets
     - flat, estimated
     - -1,803 to -2,750 ps a copy
     - 0 ps margin
     - fail, no top tree
   * - IR drop, top and partition
     - sign-off reports
     - missing
     - 3% per rail
     - cannot run

The lines the scripts printed on the stages that exist:

.. code-block:: text

   TARGET corsica_bank.slvt_pct 0.17 32.00 PASS
   TARGET corsica_alloc.slvt_pct 7.00 32.00 PASS
   TARGET corsica_pb.slvt_pct 5.92 32.00 PASS
   corsica_bank 4_cts: 1711 hold buffers, 174.3 um2 of 1538.7 um2 cell area
   TARGET corsica_bank.hold_buffer_area_pct 11.33 10.00 FAIL
   TARGET corsica_alloc.hold_buffer_area_pct 5.78 10.00 PASS
   TARGET corsica_pb.hold_buffer_area_pct 0.00 10.00 PASS
   TARGET corsica_bank.utilization_pct 51.90 52.25..57.75 FAIL
   TARGET corsica_alloc.utilization_pct 59.00 53.20..58.80 FAIL
   channel: u_bank0 to u_bank1, 10.00 um over 120.00 um
   channel: u_alloc to u_bank0, 7.00 um over 73.00 um
   logic area: u_alloc to west edge, 135.00 um (strip)
   TARGET corsica_pb.channel_width_um 10.00 10.00 PASS
   cannot run: no clock tree database build/corsica_pb/4_cts.odb
   TARGET corsica_pb.tap_spread_ps none none FAIL
   TARGET clk.insertion_delay_ps 4681.33 595.00 FAIL
   TARGET axi_clk.insertion_delay_ps 1333.49 714.00 FAIL
   TARGET flop_skew_ps 4585.26 100.00 FAIL
   TARGET u_alloc.port_budget_margin_ps -1803.32 0.00 FAIL
   TARGET u_bank0.port_budget_margin_ps -2130.75 0.00 FAIL
   TARGET u_bank1.port_budget_margin_ps -2606.74 0.00 FAIL
   TARGET u_bank2.port_budget_margin_ps -2320.33 0.00 FAIL
   TARGET u_bank3.port_budget_margin_ps -2749.97 0.00 FAIL
   cannot run: no sign-off report build/signoff/corsica_pb/report.json
   TARGET ir_drop_top_and_partition_pct none none FAIL

``make targets`` printed ``cannot run`` for the SLVT share and hold buffer area of every level (no ``6_final.odb``), for flat timing (no ``build/signoff/corsica_bank/layout/final.v``) and the three targets that read it, for the tap spread and for the IR drop. It passed the channel width and failed both utilizations, as above, and exited with an error.

Diagnosis
---------

The bank's hold buffers take 11.33% of its cell area. The clock tree stage reports 10.43%, because it counts the 132.5 um2 of taps into the cell area, and the target counts cell area as the sign-off does, without taps. Both are over the limit. The 1,711 ``holdN`` cells are the flow's own count.

The bank's outline is 7 um taller than its starting utilization of 55% needs (the floorplan stage reports 113.24 um at 208 um wide), and the allocator's is 4.3 um shorter than 56% needs (90.34 um at 156 um wide). Both outlines were set before the partitions' cell areas were measured.

Every flat figure is dominated by the top's ``clk`` net, which has no tree yet. It reaches the 5,040 top flops and the five partition clock pins unbuffered, so the partitions' clock pins see 1.5 to 2.6 ns at SS and the top's flops up to 4.7 ns. The worst hold between partitions is -1,039 ps from ``u_alloc`` into ``u_bank2`` at SS. These figures say nothing about the design until the H-tree is built. The same untreed placement, used as the bad input of the tap spread, gives a spread of 4,912 ps.

The tap spread reads the top's database with the partitions' abstracts, and those are written from each partition's placed database, before its clock tree. Their ``clk`` pin therefore carries every register's clock pin: 238 fF on the bank and 1,397 fF on the allocator (SS views), against the few fF of a root buffer once the tree is built. On the untreed top this puts the taps at 10.2 to 16.5 ns in openroad, where flat timing on the partitions' netlists gives 1.5 to 2.6 ns. A tree built and timed against these abstracts would be balanced to the wrong loads, so the abstracts must come from the partitions' clock tree databases before the top's tree is built.

The placement-estimated SPEF of both partitions leaves the macro clock branch partly unannotated in flat timing (791 drivers of about 115,000 are unannotated, among them the dummy clock loads whose outputs drive nothing). The clock tree stage gives each chain buffer and its output net the same name (``clk_macro_chain_0``), so sta reads the net's nodes (``clk_macro_chain_0:3``) as pins of the instance and drops them (1,110 warnings STA-1652). An extracted SPEF names them the same way, so it can lose the same wires.

Bad inputs
----------

``make targets-fails`` made 14 runs on the cases under tests/cases/ and on missing inputs, and each script failed as it should: every bank cell swapped to SLVT (100%), 5,000 more ``holdN`` cells in the allocator (11.82%), 2,000 um2 more cells in the allocator's floorplan (74.54%), the allocator moved 5 um south (a 12 um channel), the untreed top as a clock tree database (4,912 ps) and a missing one, flat timing without netlists, figures with a 640 ps insertion delay, a 160 ps skew and a bank input 400 ps after its register mean (-44.4 ps margin), IR reports that add to 3.1% on VDD, missing IR reports, and a figures file with a truncated line.

Not run
-------

The tap spread on a clock tree of the top, flat timing on sign-off views with extracted SPEF, and the IR sum, because the top's tree, routing and every sign-off run are still to come. The hold buffer area of the top is 0% only because its hold repair has not run.
