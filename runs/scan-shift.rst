Top scan chains and the scan shift simulation
=============================================

The top's own chains were stitched for the first time, and every chain of the three levels was shifted in simulation. The partitions' placed databases (``3_place.odb``, stitched by their own flow) and the top's floorplan database were taken from the shared build at the branch point, commit c082430. The top was then placed again in this branch (global placement and placement, 2 threads each), once with the stitching and once without it as the reference. The netlists were written from the three ``3_place.odb`` databases, because no level is routed yet.

Stitching at the top
--------------------

The stitching step printed these lines (chains 1 to 14 pass through like chains 0 and 15):

.. code-block:: text

   scan chain 0: through u_bank0 scan_in[0] to scan_out[0]
   scan chain 15: through u_alloc scan_in[7] to scan_out[7]
   scan stitch: 5052 flops on clk, 90 on axi_clk
   scan chain 16: 1286 flops, 0 lockup latches, 8 hop buffers
   scan chain 17: 1286 flops, 0 lockup latches, 9 hop buffers
   scan chain 18: 1285 flops, 0 lockup latches, 16 hop buffers
   scan chain 19: lockup scan_lockup_19_0 from clk gen_ingress\[0\].u_ingress_lane.gen_slot\[2\].data_q\[114\]$_DFF_P_ to axi_clk u_reset_control.u_bus_sync.gen_copy\[0\].second_q$_DFF_P_
   scan chain 19: 1285 flops, 1 lockup latches, 14 hop buffers
   scan stitch: 5142 flops in 4 chains, 1 lockup latches, 47 hop buffers

Chains 16 to 18 end on ``u_core_sync.gen_copy[1].second_q``, ``u_clock_divider.phase_toggle_q`` and ``bank_read_enable[2]``, and chain 19 on ``u_reset_control.divider_bus_reset_n_q`` (``axi_clk``). No chain ends on a synchronizer's first stage. Chain 16 starts on ``u_core_sync.first_q``, which is allowed.

The first stitched placement put the lockup latch at its launching flop and gave no hop a buffer. The latch's output then missed by 115.2 ps at the core rate, because it crossed the strip with only the half cycle from the falling ``clk`` edge to the next ``axi_clk`` edge:

.. code-block:: text

   Startpoint: scan_lockup_19_0 (negative level-sensitive latch clocked by clk)
   Endpoint: u_reset_control.u_bus_sync.gen_copy[0].second_q$_DFF_P_
                               1845.1   data arrival time
                               1729.9   data required time
                               -115.2   slack (VIOLATED)

Each flop's ``QN`` also carried the wire to the next flop's ``SI``. The reset copy that starts chain 18 drove a 70 um hop, and its reset paths into the egress lanes lost 110 ps (``QN`` slew 235.9 ps against 29.1 ps). Moving the latch to its capturing flop took its path off the list of misses (TNS -8,940 ps), and its input path now meets with time borrowing (slack 0.00 at ``scan_lockup_19_0/D``). A ``BUFx4_ASAP7_75t_L`` at the launching flop of every hop over 20 um then recovered the reset paths.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top at placement (SS, ideal clocks)
     - not stitched
     - latch at the launching flop, no hop buffers
     - latch at the capturing flop, hop buffers
   * - worst slack
     - -241.5 ps
     - -241.6 ps
     - -240.1 ps
   * - TNS
     - -1,705 ps
     - -9,059 ps
     - -2,643 ps
   * - endpoints that miss
     - 48
     - not counted
     - 90
   * - lockup latch to ``u_bus_sync``
     - no latch
     - -115.2 ps
     - met
   * - reset copy to ``gen_egress[1]`` ``ready_q``
     - -103.7 ps
     - -213.4 ps
     - -111.5 ps
   * - design area
     - 117,280 um2
     - 117,295 um2
     - 117,293 um2

The worst path (``s_axi_araddr`` to ``s_axi_rdata``) is not a scan path. The 42 new misses are at most 24 ps (``u_bank3/write_data[425]``), on outputs whose flops carry an extra short ``SI`` load. The placement stage of this branch has no setup repair, so they were not repaired here.

Scan shift simulation
---------------------

``make -f scripts/scan.mk scan-shift SCAN_STAGE=3_place`` ran the three levels side by side in Icarus 13, 100 MHz shift, one LFSR sequence a chain, with ``axi_clk`` 1 ns late at the top:

.. code-block:: text

   SCAN_SHIFT PASS corsica_bank: 2 chains, lengths 1075 1074, 2278 cycles
   SCAN_SHIFT PASS corsica_alloc: 8 chains, lengths 1196 1196 1196 1196 1196 1195 1195 1195, 2520 cycles
   SCAN_SHIFT PASS corsica_pb: 20 chains, lengths 1075 1074 1075 1074 1075 1074 1075 1074 1196 1196 1196 1196 1196 1195 1195 1195 1286 1286 1285 1285, 2700 cycles

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 16 18

   * - Level
     - Scan flops
     - Chain lengths
     - Cycles
     - Simulation
   * - ``corsica_bank``
     - 2,149
     - 1,075 and 1,074
     - 2,278
     - 12 s
   * - ``corsica_alloc``
     - 9,565
     - 1,196 (5) and 1,195 (3)
     - 2,520
     - 181 s
   * - ``corsica_pb``
     - 5,142 own, 23,303 in all
     - 1,286 (2) and 1,285 (2) own, partitions as above
     - 2,700
     - 466 s

The whole target took 492 s, most of it the top's simulation, which also holds both partitions. The chain lengths match the partitions' stitching logs and the top's.

``make -f scripts/scan.mk scan-shift-fails SCAN_STAGE=3_place`` passed in 513 s, because the script failed on all three bad inputs:

.. code-block:: text

   corsica_bank chain 0 (corsica_bank): X on scan_out at the end of the shift
   SCAN_SHIFT FAIL corsica_bank: 2 chains, lengths - 1074, 2278 cycles

   corsica_bank chain 0 (corsica_bank): 980 flops, corsica_bank shares 2149 flops as 1074 to 1075 a chain
   corsica_bank corsica_bank: chains hold 2054 of 2149 flops
   SCAN_SHIFT FAIL corsica_bank: 2 chains, lengths 980 1074, 2278 cycles

   corsica_pb chain 19 (corsica_pb): pattern arrives after 1284 cycles inverted, so a stage passed a bit through
   SCAN_SHIFT FAIL corsica_pb: 20 chains, lengths 1075 1074 1075 1074 1075 1074 1075 1074 1196 1196 1196 1196 1196 1195 1195 1195 1286 1286 1285 -, 2700 cycles

With the delay, the ``axi_clk`` flop after the buffer takes the bit that its ``clk`` neighbour launched in the same cycle, so chain 19 delivers after 1,284 cycles with the polarity of its 1,285 stages. Without the delay both clocks would rise in the same simulation step, and the script would not see the missing latch. That was not run.

On the later RTL
----------------

The branch was then rebased on f98c0c4, and the top was placed again from the shared build's newer floorplan (the RTL with the egress reset copies and the registered AXI read address), with the same partition databases. Placement there includes setup repair.

.. code-block:: text

   scan stitch: 5120 flops on clk, 100 on axi_clk
   scan chain 19: lockup scan_lockup_19_0 from clk gen_ingress\[0\].u_ingress_lane.gen_slot\[2\].data_q\[255\]$_DFF_P_ to axi_clk u_reset_control.divider_bus_reset_n_q$_DFF_P_
   scan stitch: 5220 flops in 4 chains, 1 lockup latches, 42 hop buffers
   worst slack max -7.23
   tns max -29.52
   SCAN_SHIFT PASS corsica_pb: 20 chains, lengths 1075 1074 1075 1074 1075 1074 1075 1074 1196 1196 1196 1196 1196 1195 1195 1195 1305 1305 1305 1305, 2738 cycles

The top's simulation took 469 s. The unstitched placement of that RTL reads -2.3 ps and -3.7 ps (top-placement-closed). The worst stitched paths run from ``egress_handle[34]`` into ``gen_egress[2]``'s ``head_code_q`` and are not scan paths.

Sign-off checks on the placed top
---------------------------------

``signoff run --only structure`` and ``--only crossings`` were run on the stitched ``3_place.odb`` of the top of c082430, through a copy of ``signoff/corsica_pb.toml`` whose ``[files]`` named that database. Structure accepted the lockup latch under its ``[[allow]]`` entry (``note: latches that are listed: 1``) and found no scan port unread or constant. Its two failures are register-bus bits (``s_axi_bresp[0]``, ``s_axi_rresp[0]`` constant, 27 address and data bits unread), not scan. Crossings did not report any chain end. It failed on two items that scan does not touch:

.. code-block:: text

   fail unlisted/func: 40 crossings with no [[crossing]] entry: u_alloc.write_subbank[13] (asynchronous) to u_bank3.write_enable[3] (clk).
   fail reset/rst_n: rst_n to u_reset_control.u_core_sync.first_q: stage 1 of 2 (u_reset_control.u_core_sync.first_q) must feed one flip-flop of its own clock and nothing else, and feeds u_reset_control.u_core_sync.gen_copy[0].second_q, u_reset_control.u_core_sync.gen_copy[1].second_q, u_reset_control.u_core_sync.gen_copy[2].second_q and 3 more

The second is the core synchronizer's six copies of its second stage, which the reset scheme does not accept. The ``SI`` load that chain 16 puts on ``first_q`` is not among the loads it lists.

Not run
-------

* The final netlists (``6_final.v``) do not exist yet at any level. The script with its default stage was run once and printed ``SCAN_SHIFT FAIL corsica_bank: missing build/corsica_bank/6_final.v`` and the same for the other levels, as it must until they are built.
* Shift timing was not checked. The top has no clock tree yet, so the lockup latch's margin against the real ``axi_clk`` skew and the hold of the hops are unmeasured.
* No other sign-off check was run, and none on a final netlist.
* The bank and the allocator were not rebuilt on the later RTL. Their own levels and their part of the top were simulated on the databases of c082430.
* The sign-off checks ran on the top of c082430, not on the later one.
* The simulation checks shift only, not capture or the order of flops in a chain.
