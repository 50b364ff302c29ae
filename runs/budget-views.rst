budget-views: the top timed against its partitions' port budgets, and the ECO stage's router retried
=====================================================================================================

Two tops ran. The first is run budget-closure's top (commit 18934e1's flow on the RTL of d3ab165), whose ECO stage had stopped on the router's error DRT-1231: its ECO stage ran again with the top's own ECO stage of commit bdefb16 (``flow/corsica_pb/eco.tcl``) in a scratch checkout of aed462d, then its final stage, GDS and sign-off. The second is the top of commit bdefb16 rebuilt from global placement with the flow that times the partitions against their port budgets. Both ran at 8 threads. The partitions' databases and sign-off are those of runs freeze-signoff (bank) and second-closure (allocator).

What changed and why
--------------------

* The top's flow reads budget views of the partitions (``flow/corsica_pb/budget_views.py``, doc/specification.rst, Partition port budgets). The partition's own view had let the bank's write data arrive 64.7 ps after its clock pin, where the 65% budget ends 84.4 ps before it, so the top met the view and missed the budget by up to 140.8 ps. On run budget-closure's global route the budget views read the east banks' write data at -128.5 ps, where the banks' own views read -6.5 ps. Setup arcs and outputs' late delays are read with ``read_liberty -max`` and hold arcs and outputs' early delays with ``-min``, one pair a corner; the top's sign-off still reads the partitions' own final views.
* Placement takes the bank's clock pin 80 ps early when it captures, where it took 200 ps: the 200 ps had covered the view's own optimism as well.
* Each lane's slot select copies are held in the slot region beside their muxes. With the budget views and the select left free, lane 0's copies followed their common input to the strip's middle, 100 to 150 um from their muxes, and the placed worst path (-313.5 ps) spent 326 ps from the select's clock to its mux. With the copies in the region the placed worst slack was -11.8 ps.
* The top's own tree uses leaf clusters of at most 20 sinks and 30 um: in run budget-closure a leaf of 24 sinks over the common 60 um took 113 ps and clocked the slot selects 87 ps after the banks' register mean.
* The global route's timing repair keeps 30 ps in hand, since the east banks' write data read about 50 ps worse extracted than on the global route's estimate in two runs.
* The top's ECO stage is the common stage with a retry of the router: when the router stops with DRT-1231 on a pin, the wires of every signal net on the cells within 1 um of that pin's cell are removed and the router runs again on the same global routes, at most eight times.

The ECO stage of run budget-closure's top
-----------------------------------------

The router stopped as before on ``gen_ingress[0].u_ingress_lane.gen_slot[2].data_q[252]$_DFF_P_/SE``, about 9 minutes into the stage. The retry removed the wires of 91 nets on the 36 cells around it, and the router's second attempt ran to the end in 33.7 minutes with 0 violations (stage 2,513 s). Extracted: routed -55.9 ps at SS (TNS -1,444.5 ps), hold -45.7 ps SS and -41.3 ps FF; after the ECO stage -30.3 ps (TNS -208.5 ps), hold +16.6 ps SS and -0.6 ps FF. The final stage took 1,104 s.

Its sign-off (``signoff run signoff/corsica_pb.toml`` in the scratch checkout): SIGNOFF FAIL. Setup -30.3 ps at SS on 28 endpoints (0.303 ns in all; ``gen_ingress[0]``'s select copy into ``u_bank3/write_data[49]``), where second-closure had -58.3 ps on 51; hold -4.5 ps at FF on one endpoint (``s_axi_araddr[7]`` into ``u_register_block.read_word[5]``); 6 slews over 320 ps at SS (7 in second-closure); clock port skew 71.3 ps at SS against 44.5 ps (``u_read_combine.read_valid_q[0]``) and clock slew 65.8 ps at TT on one pin; IR drop 4.24% and 3.72% as before; the allocator's verdict. DRC (319 windows), LVS, routing, crossings, exceptions and the bench pass. The checks size, equiv and gatesim stopped on a missing synthesized netlist, which the scratch folder lacked; they were run again with it. The lock check did not apply in the scratch folder.

Run again with the top's synthesized netlist of this commit's flow (the same 15,521 cells), size and equiv pass and gatesim fails: all 12 tests of the synthesized netlist stop at 3 ns on the bank's check "read and write on sub-bank 0", from random initial state (seed 1), while the 12 tests of the final netlist pass. The check is armed by the first cycle of reset that the bank's reset register sees, and from random state the top's two-stage reset synchronizer can pass a short low pulse before the real reset arrives, while the top's registers are still random. In run second-closure the same gate simulations passed (24 of 24) on the earlier RTL, whose registers drew other random values. A guard that waits for four consecutive cycles of reset, the shortest that the interface allows, passed the bench and all 24 gate simulations in a trial (``signoff run --only gatesim,bench`` in the scratch checkout). It was not kept: it changes the bank's synthesized netlist (ABC maps a few cones differently, 6,954 cells against 6,956), which would rebuild the bank and the top, so it waits for the bank's next rebuild. The allocator's checks use the same first-reset guard.

Flat timing on that top's final netlist and extraction, with the partitions' sign-off netlists and parasitics (``scripts/flat_timing.tcl``, ``scripts/targets/port_budgets.py``, a probe outside the build folder): the budgets miss at every copy, ``u_bank0`` by 8.8 ps (write data early at FF), ``u_bank1`` by 127.7 ps and ``u_bank3`` by 138.3 ps (write data late at SS), ``u_bank2`` by 3.3 ps (write enable late at SS) and ``u_alloc`` by 74.8 ps (``rst_n`` late at SS, 430.4 ps after its mean against 40%). The latest ``clk`` register is at 615.0 ps and the flop skew across the hierarchy is 131.8 ps. The top's registers sit at 482.9 ps at SS, the banks' at 484.7 to 489.6 ps and the allocator's at 517.5 ps.

The top timed against the budgets
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - ``corsica_pb`` (commit bdefb16), against the budget views
   * - placement
     - 220 s global, 544 s detailed with repair; -11.8 ps (TNS -537.7 ps) with ideal clocks and the bank's 80 ps margin. A first placement with the select copies left free read -313.5 ps (TNS -146,963 ps) and was stopped before its tree
   * - clock tree
     - 411 s; -104.3 ps (TNS -32,744 ps), hold +10.1 ps SS and +9.8 ps FF; 5,057 hold buffers, 516.0 um2, 9.01% of the top's cell area (budget-closure: 2,803 and 5.33%), the budgets' hold arcs asking the top's data to reach the banks no earlier than their register mean
   * - global route
     - 2,771 s; overflow 0 after 22 extra passes of the first route; the three repair rounds read -66.7, -138.8 and -97.5 ps (TNS -3,153 ps), hold -29.4 ps SS and -27.5 ps FF. The worst path is lane 2's ``data_q[21]`` into ``u_bank3/write_data[533]``, launched at 545.4 ps, where the bank's clock pin is at 217.5 ps with a mean 226.6 ps behind it, with one stage of 223.8 ps on a long wire
   * - detailed route
     - 3,446 s; 0 violations
   * - ECO
     - routed -120.3 ps (TNS -32,813.9 ps) against the budget views, hold -46.2 ps SS and -38.4 ps FF (extracted); 2,628 new or resized cells, 1,124 routed nets with new pins, 5,113 nets to route again. The router stopped with DRT-1231 on ``read_data[388]$_DFF_P_/D`` in its third pass, about 45 minutes in, where run budget-closure's top had stopped in its first; the retry removed the wires of 47 nets on 25 cells around it and started the router afresh. That second attempt did not converge: 49,426, 9,777, 8,195, 6,008, 5,573, 5,399, 5,197 and 5,113 violations after its first eight passes (the top's detailed route had gone from 17,703 to 0 in seven), and it was stopped after 107 minutes, so this top has no final database, GDS or sign-off. The stage had 2,628 new or resized cells to place among kept routes, against 427 in run budget-closure: its repair resized 2,599 cells (1,363 of them to another threshold voltage) against 902 setup endpoints, and inserted 375 slew buffers and 395 hold buffers

Flat timing on the routed database (before the ECO stage; the routed netlist with its extraction, the partitions' sign-off netlists and parasitics, a probe outside the build folder): the budgets hold at ``u_bank0`` (+6.5 ps, write data early at FF) and ``u_bank2`` (+28.1 ps), and miss at ``u_bank1`` by 75.9 ps and ``u_bank3`` by 86.4 ps (write data late at SS) and at ``u_alloc`` by 29.1 ps (``free_count[32]`` output hold at SS, a path that the ECO stage's hold repair reads). Against run budget-closure's finished top (-8.8, -127.7, -3.3, -138.3 and -74.8 ps) every copy gained. The latest ``clk`` register is at 601.4 ps and the flop skew 115.1 ps (615.0 and 131.8 ps). The whole flat design reads -54.0 ps at SS: lane 0's select copy clocks at 594.4 ps, and the ``u_bank3`` input register that captures it at 451.6 ps, behind the bank's hold buffer (197.3 ps with the wire to it); the write data take 321 ps over four ``BUFx12f`` from the mux to the bank's pin::

     594.4 ^ gen_ingress[0].u_ingress_lane.gen_select[6].select_q[2]$_DFF_P_/CLK
     766.1 ^ _17810_/Y (OA222x2_ASAP7_75t_SL)
    1105.2 v place13337/Y (BUFx12f_ASAP7_75t_SL)
    1302.5 v u_bank3/hold7098/Y (HB4xp67_ASAP7_75t_R)
    1349.7 v u_bank3/gen_subbank[0].u_ram_high.write_data[74]$_DFF_P_/D   -54.0 ps slack

Each lane writes the sub-banks of its own number in every bank, and the bank puts each sub-bank's write data pins at the x of its macros. Sub-bank 0's pins stand at x = 1 to 17 um in the west banks (R0, MX) and, mirrored, at 409 to 425 um in the east banks (MY, R180); sub-banks 1 to 3 at 78 to 130 um and 296 to 348 um. The lanes' slot registers stand at the strip's west end (x = 12 to 92 um), so lane 0's write data span about 410 um of the die, and its path into ``u_bank3`` is the worst of the flat design. What the budgets still lack at the east banks is about this wire and the select copies' late clock.

What the next pass needs
------------------------

* The east banks' write data: clock the slot and select registers earlier on the top's tree than the banks' input registers (they clock up to 143 ps later now), with hold repair on the west banks' paths, which keep 41 to 47 ps of setup at SS; and a shorter path for lane 0 to the east banks' sub-bank 0, whose pins stand about 410 um from the lane.
* The ECO stage on the top timed against the budgets: 2,628 changed cells did not fit among the kept routes. Reach the routed stage with less to repair, or route every net again there (103 minutes in run freeze-signoff).
* The budgets' hold arcs ask the top's data to reach each bank no earlier than its register mean, and the top's registers to hold a partition's outputs against an output that may change at the mean plus the hold uncertainty; the banks' outputs in fact change no earlier than 49.6 ps after their mean at FF (the bank's final view). A hold budget that credits that would save many of the 5,057 hold buffers at the tree.
* The bank's check guard (above), with the bank's next rebuild.
