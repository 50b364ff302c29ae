second-closure: the top timed against its built tree and routed by resistance, the allocator repaired twice on its global routes
===============================================================================================================================

The run started from the databases of run freeze-signoff (commit d8e4095) in a build folder of its own, with the flow of commits 61f3ea4 and 7536fd9. Only the stages whose inputs changed ran again: the top from synthesis (its settings changed, and its netlist came out the same, 15,432 cells and 5,237 flops), the allocator from its global route. The bank's databases and sign-off are run freeze-signoff's: the changed flow files select nothing new for it (it repairs no global route and reroutes every net in its ECO stage), so its stages' input hashes were renewed without running them again. Partitions ran at 4 threads, the top at 8.

What changed and why
--------------------

* Top placement is timed with each partition's clock pin taken early when it captures (200 ps for a bank, 60 ps for the allocator) and 60 ps late when it launches. In run freeze-signoff the east banks' write data lost 265 ps between placement and the tree: the banks' input registers clock 42 ps before the banks' mean and sit behind 58 ps of the banks' own hold buffers, the top's registers clocked 16 ps after the partitions' mean and the slot selects up to 56 ps after that, and the derates act on two trees with no common path.
* Repair at the top uses no buffer below four fingers, so slew repair no longer strings ``BUFx2`` repeaters over 40 fF.
* Every top port whose net meets anything but a buffer gets one at its pin (``axi_rst_n`` drove its synchronizer's first register directly).
* The top's global route assigns layers by wire resistance (``-resistance_aware``). With the plain layer assignment the east banks' write data ran on M2 for 118 um between two repeaters (125 ps a segment) while M6 was at 18% of its capacity.
* The top and the allocator repair their global routes in two rounds, each routed incrementally. A 20 ps setup margin in those rounds made the allocator's second round worse (-56.2 then -167.3 ps), so none is kept.
* The top's ECO stage routes again only the nets of its new and resized cells and the nets whose pins changed. Its first attempt stopped: the router found 1,648 untouched nets broken (``checkConnectivity``) and ended with a segmentation fault, because the stage had extracted the routed database in its own session, which drops the detailed router's patches. The routed database is now extracted in a session of its own (flow/common/extract_routed.tcl), and the second attempt ran.

Trials that were not kept
-------------------------

* Layers by resistance on the allocator (a copy of the build): its first route's worst slack went from -196.5 to -100.8 ps and its total from -45.5 to -21.2 ns, but after the two repair rounds it stood at -46.9 ps against -19.7 ps, and routed at -74.9 ps against -38.6 ps. The allocator keeps the plain layer assignment.
* Sizing up the clock buffers whose sinks' extracted slew exceeded 70 ps at SS, in three rounds, on the allocator's final database of run freeze-signoff: the same seven drivers stayed over the limit: two are loop head gates (``ICGx5``), which the step does not size, and sizing did not bring the other five under it.
* Splitting each clock net over 60 ps at SS with a second buffer for its far half, on the top's global-route database: after an incremental route the two nets' slews rose from 90.8 and 79.2 ps to 192.0 and 240.2 ps.
* A useful-skew estimate on the allocator's final database: the worst endpoint (``write_address[16]``, -41.4 ps) keeps 123.9 ps of hold but only 31.9 ps on its output path, so a later clock could recover at most about 25 ps of it.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Stage
     - ``corsica_alloc``
     - ``corsica_pb``
   * - placement
     - run freeze-signoff's
     - 428 s; -59.5 ps (TNS -7,637 ps) against the margins above, ideal clocks
   * - clock tree
     - run freeze-signoff's
     - 365 s; taps 3.4 ps apart at SS, 15.8 ps at FF; started at -85.6 ps (TNS -28.3 ns) where run freeze-signoff started at -205.5 ps (-169.5 ns), ended at -59.9 ps (TNS -6,479 ps); hold +19.4 ps SS, +9.6 ps FF; 3,232 hold buffers, 7.02% of the cell area
   * - global route
     - 384 s; overflow 0; -111.3 ps after the first repair round, -19.7 ps (TNS -421.4 ps) after the second
     - 1,406 s; overflow 0; -36.1 ps (TNS -232.5 ps) after the first round, -7.3 ps (TNS -11.3 ps) after the second, hold -5.8 ps SS; 31 slews over 320 ps left at the east banks' write data pins. With the plain layer assignment and the same rounds: -137.7 then -128.6 ps (TNS -4,620 ps)
   * - detailed route
     - 2,523 s; 22,685 violations on the first pass, 0 at the end
     - 3,063 s; 18,475 on the first pass, 0 at the end
   * - ECO (extracted)
     - 2,576 s; -38.6 to -41.4 ps (TNS -333.9 to -470.9 ps), hold -8.5 to +6.5 ps FF; 472 new or resized cells, every net routed again; 1 router violation
     - 2nd attempt: routed -57.9 ps (TNS -1,251.6 ps), hold -31.5 ps SS and -0.5 ps FF; 312 new or resized cells, 617 nets routed again; after the stage -49.4 ps (TNS -668.6 ps), hold -0.5 ps SS and +9.7 ps FF; the router's first pass left 8,852 violations and its last none
   * - final, GDS
     - 80 s
     - 2,230 s; the channel's edge row removed with two cells moved off it, their nets routed again; -49.4 ps (TNS -668.5 ps), hold -0.5 ps SS and +9.7 ps FF

Sign-off
--------

``corsica_alloc``: SIGNOFF FAIL (``signoff run signoff/corsica_alloc.toml``, 23 checks passed). Open: setup at SS -38.6 ps (25 of 19,950 endpoints, 0.346 ns in all; ``read_set[14]`` into ``write_address[16]``, whose register is pinned at the west edge and clocks about 42 ps before the allocator's mean), met at TT; output setup -6.2 ps in func (7 endpoints) and -4.4 ps in shift (2); clock-pin slew 83.3 ps at TT on 16 pins against 60 ps; the same M4 short as in run freeze-signoff, between ``read_data[32]`` of group 0 member 0 and the pin edge of group 0's free-list macro, which the router reports in its ECO stage and leaves. The eight slews over 320 ps of run freeze-signoff are gone, so their pending row was removed.

``corsica_pb``: SIGNOFF FAIL (``signoff run signoff/corsica_pb.toml``, 24 checks passed, 2,559 s). Passed among them: hold (+9.7 ps), DRC on the 319 of 1,591 windows that the deck runs, LVS, routing, crossings, the grid, power (337.8 mW) and every port buffered (``axi_rst_n`` now has one). Open:

* setup at SS -58.3 ps (51 of 15,041 endpoints, 0.929 ns in all), met at TT: ``egress_handle[35]`` into egress lane 2's ``head_code_q[10]``, whose register clocks at 475 ps, 62 ps before the reference register that the 445 ps input budget counts from, over a 46 fF net from the east edge;
* 7 slews over 320 ps at SS (5 at TT, 4 at FF), worst ``u_bank3/write_data[421]`` at 407 ps: east banks' write data nets that the global route's last incremental pass left long, and which the ECO stage's slew repair did not split;
* clock port skew 66.4 ps at SS (68 of 4,383 port registers) and 47.4 ps at TT against 44.5 ps, worst ``u_register_block.counter_value[58]``; clock-pin slew 77.2 ps at TT on 7 pins (``bank_read_enable[3]`` and others under one leaf);
* IR drop 4.24% on VDD and 3.72% on VSS, worst at the partition instances' own nodes; the top's own cells drop at most 2.72% and 2.47%;
* the allocator's verdict (above);
* the recorded cell area and setup slack, renewed afterwards with ``signoff run signoff/corsica_pb.toml --only placement,slack --record``.

Flat timing and targets (``make targets`` on the sign-off runs' netlists and parasitics): setup -155.8 ps at SS (TNS -15.8 ns), hold +9.0 ps SS and +5.1 ps FF, at least +136.4 ps from the allocator into each bank. The worst path is an east bank's write data, where ``u_bank3/hold6766`` (``HB4xp67``, the bank's own hold buffer at its pin) takes 339.5 ps behind the top's slow slew; the top's sign-off, which times the bank by its view, reads no endpoint worse than -58.3 ps. Port budgets miss by 175.5, 325.1, 150.2 and 363.0 ps at ``u_bank0`` to ``u_bank3`` (``write_data``) and 44.1 ps at ``u_alloc`` (``write_valid[1]``), with the scan pins set aside; insertion delay 619.1 ps (``clk``) and 355.4 ps (``axi_clk``); flop skew 125.6 ps; tap spread 17.5 ps; SLVT 7.96% (allocator) and 18.05% (top); hold buffers 5.73% and 7.43%; IR of both levels 4.60%. The scan chains shift on this run's netlists (``make scan-shift`` for the allocator, 8 chains of 1,195 and 1,196, and for the top with both partitions, 20 chains, its own four of 1,310 and 1,309 flops). The four-state reset simulation runs on the RTL, which did not change; it passed in the CI dry run of commit 47b53fd.

What the next pass needs
------------------------

* The slew of the east banks' write data must stay under the limit through the last incremental route: a slew repair after the global route's last round, or a third round with slew repair only. It sets the flat timing's worst paths.
* The egress handles from the east edge into the head registers: their capture registers clock early under gated branches of the top's register tree, and their nets need repeaters that the ECO stage cannot add.
* The top's register tree: clock port skew (the register block's counters late) and seven leaf pins over the clock slew limit. The tree's wires are estimated on M6 while its leaves route on the signal layers.
* The allocator: the loop's path into the pinned ``write_address`` registers, which clock 42 ps early, its head gates' leaves over the clock slew limit, and the M4 short at the free-list macro's pin edge.
* The port budgets: the split for ``write_*`` derived in the specification, with the bank rebuilt and signed off again.
