repeater-chains: the write commands' repeater chains rebuilt from their drivers
===============================================================================

The top rebuilt from its placement (global placement and everything before it as in run write-repeaters) in scratch checkouts whose build folder links the partitions' databases of runs freeze-signoff (bank) and second-closure (allocator). Run repeater-chains is commit d4c1d57 at 8 threads. Runs repeater-span, first-repeater and enable-span are trials at 8, 6 and 6 threads on the same global placement; the ECO stage that routes every net again ran on the routed top of run write-repeaters at 6 threads. Figures are at SS against the partitions' budget views unless a corner is named.

What was read first
-------------------

The routed top of run write-repeaters (its database and the ECO stage's extraction of it, probes outside the build folder):

* The setup repair had taken write repeaters out: 1,454 were inserted, 1,356 stood after placement and 1,318 after the tree, and the global route kept those. Chains were left with stages far longer than the 120 um span: a ``BUFx16f`` drove 251 um, 226 um of it on M6, to the next repeater (384.0 ps of slew at its input), and a ``BUFx6f`` 160 um, 149 um of it on M2, to an ``OR2x2`` (392.4 ps).
* The hops to the east banks' pins were too long for the pins' 100 ps limit even where the chains were whole: a ``BUFx6f`` over 126 um, 115 um of it on M7 (34.6 fF), gave 167.6 ps at ``u_bank3/write_data[270]``.

Changes
-------

* Repeaters at least every 80 um instead of 120 um (commit d4c1d57): in the wire-dominated hops above, the wire's share of the slew grows with the square of the length.
* Placement takes the repair buffers off the chains before the repeaters go in, and repairs slew once more afterwards for the west banks' branches of the same nets (d4c1d57). Trial repeater-span showed why: the repeaters had split the stages between the repair buffers, so lane 0's write data ran through eight ``BUFx12f`` from its mux to ``u_bank3`` (358.8 ps from the mux's inverter to the pin).
* The top's setup repair keeps every buffer (``-skip_buffer_removal`` at placement, the tree and the global route; d4c1d57). Trial repeater-span marked the repeaters ``dont_touch`` instead, and the first attempt of this run showed that this stops the electrical repair: it cannot put a buffer in front of a ``dont_touch`` load (RSZ-3006), and the ECO stage catches that error and would skip its slew repair.
* The global route repairs hold in its second round (d4c1d57), so that the ECO stage has fewer new cells to route among kept wires.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - ``corsica_pb``, run repeater-chains (commit d4c1d57)
   * - placement
     - 375 s; -10.4 ps (TNS -13.2 ps; write-repeaters: -19.5 ps) with ideal clocks; 5,291 repair buffers taken off, 5,412 repeaters; 1 pin over its slew limit (write-repeaters: 445), ``axi_rst_n`` at its synchronizer's first register, as before
   * - clock tree
     - 215 s; -102.2 ps (TNS -10,536 ps); 4,544 hold buffers, 463.7 um2, 7.23% of 6,413.2 um2 cell area; the top's registers at 481.9 ps against the partitions' 492.8 ps
   * - global route
     - 2,473 s; overflow 0; -55.0 ps (TNS -356.9 ps; write-repeaters: -31.3 and -139.5 ps), hold +10.0 ps SS and -3.9 ps FF (write-repeaters: -23.1 and -26.7 ps), no pin over its slew or capacitance limit. The worst paths are the allocator's write commands through the top's sub-bank decode into the east banks' write enables: from ``u_alloc/write_subbank[7]`` at 770.3 ps, 69.6 ps of decode (an inverter and two ``AND3``), 47.8 ps in two buffers that the electrical repair put between the decode's ``AND3x4`` and the first repeater, and 90.8 ps over three repeaters to ``u_bank1/write_enable[1]``, against 153 ps that the budgets leave the top. The write data, which had been the worst paths, are no longer among them.
   * - detailed route
     - 3,695 s; 0 violations after eight passes (15,535, 2,603, 1,671, 125, 16, 10, 10, 0)
   * - routed, extracted
     - -75.3 ps (TNS -612.9 ps), hold -17.7 ps SS and -12.1 ps FF (TNS -664.8 and -606.7 ps; write-repeaters: -37.5 ps and -5,352.1 ps at FF)
   * - ECO
     - its repair inserted 225 slew buffers (403 nets over the limits less its 10 ps margin), resized 16 cells and inserted 717 hold buffers: 958 new or resized cells, 957 routed nets with new pins, 1,964 nets to route again (write-repeaters: 1,667 and 3,360). The router reached 0 violations after seven passes (13,179, 523, 277, 27, 5, 5, 0), the first time on a top timed against the budgets; 2,764 s. Extracted after the stage: -75.6 ps (TNS -590.8 ps), hold -13.0 ps SS and -8.4 ps FF (TNS -20.8 and -57.6 ps). The stage's setup repair only sizes and swaps, and the write-enable paths stay where they were. (The stage's first attempt was stopped in its first pass by a command meant for another run, and started again from the same routed database.)
   * - final
     - 2,443 s; no antenna net, 0 router violations after the antenna pass, 1,033,179 fill cells; extracted: -75.6 ps (TNS -593.4 ps), hold -13.0 ps SS and -8.4 ps FF (TNS -20.8 and -57.6 ps). The final database is drawn in ``runs/corsica_pb_final.png``.
   * - sign-off
     - ``signoff run`` at 8 threads, in the scratch checkout: SIGNOFF FAIL, 22 checks passed (among them bench, mutants, equiv, LVS, DRC, routing, constrained, sdc and exceptions), failed slack, levels and record, and open (listed misses) gatesim, IR, clocks and electrical. Slack: setup -37.5 ps at SS on 25 of 15,209 endpoints (0.225 ns in all; ``u_alloc/request[3]`` from ``ingress_valid[3]``, then lane 3's slot register ``data_q[32]`` at -28.5 ps and egress lane 2's ``head_code_q`` at -14.2 ps), hold -3.8 ps at FF on 6 endpoints and -1.5 ps at TT on one (the register block's AXI inputs). Sign-off times the partitions by their own views, not by the budget views, and sees the allocator's ``request[3]`` late, as flat timing does; the east banks' write enables are not among its misses. Electrical: 3 pins over 320 ps at SS (``_14929_/A`` at 332.3 ps). Clocks: port skew 51.3 ps at SS against 44.5 ps (237 of 4,382 port registers; a slot register of lane 3 at 538.5 ps against a mean of 487.2 ps), clock slew 71.3 ps at TT on 4 pins (``u_register_block.read_word[5]``). IR drop 2.13% on VDD and 2.39% on VSS, at the top's own cells; levels and the recorded power (49.9 mW against 335.1 mW) failed because the scratch checkout held no sign-off runs of the partitions, so their power is missing from both figures. With the partitions' runs linked in, ``signoff run --only levels`` reads the bank as passing and the allocator as open (its FAIL, listed), as before. The record also differs in cell area (6,478.1 against 4,596.1 um2), setup slack and wire length, recorded from run second-closure; they were not renewed, since that needs a full run with the partitions' runs in place. Gate simulation of the synthesized netlist stops on the bank's check, as before.

A probe of the routed database on the ECO stage's extraction counts 48 pins over their slew limits (write-repeaters: 243). The worst are the inputs of repair buffers on the west banks' branches (up to 418.0 ps against 320 ps), 12 of them driven by the muxes' ``INVx4``, which in this run also drive the first 80 um span of their chains; the worst bank pins read 115.0 ps (``u_bank2/write_data[914]``) against 100 ps.

Flat timing on the routed database with its extraction (the routed netlist, the ECO stage's extraction, the partitions' sign-off netlists and parasitics; ``scripts/flat_timing.tcl`` and the target scripts, a probe outside the build folder): ``u_bank1`` -35.0 ps and ``u_bank3`` -29.2 ps (``write_enable[1]`` late at SS; write-repeaters: +11.2 and +17.9 ps), ``u_bank0`` -7.6 ps (``write_data[112]`` early at FF, before the ECO stage's hold repair; write-repeaters: -25.8 ps), ``u_bank2`` +9.8 ps and ``u_alloc`` +4.8 ps (write-repeaters: -15.4 and -13.5 ps). The allocator's ``write_subbank[7]`` leaves it 49.5 ps inside its own budget, so the miss lies in the top's decode and wire. The latest ``clk`` register is at 626.3 ps and the flop skew 164.4 ps (limits 595 and 100 ps).

The same flat timing on the final database (its netlist and extraction): ``u_bank0`` +2.9 ps and ``u_bank2`` +9.5 ps (the early misses closed by the ECO stage's hold repair), ``u_bank1`` -35.2 ps and ``u_bank3`` -29.7 ps (``write_enable[1]`` late at SS, as routed), and ``u_alloc`` -80.5 ps: ``request[3]`` now reaches the allocator 680.5 ps after its register mean at SS, against the 600 ps budget (1,065.1 ps absolute routed, 1,208.2 ps final). The ECO stage's hold repair put an ``HB4xp67`` (139.1 ps at SS) on the path from ``ingress_valid[3]`` to ``request[3]``. A probe of the final database against the budget views first read that pin with 233.5 ps of setup slack and -215.9 ps of hold at FF; that probe read the constraints before it marked the tree as built, so its input delays counted from an ideal clock. Read in the flow's order (tree built, then the constraints), the same database gives -62.0 ps of setup at ``request[3]`` from ``ingress_valid[3]`` through the ``HB4xp67`` and +32.5 ps of hold at FF (from a reset synchronizer's copy), which agrees with flat timing within the 19 ps by which the two place the allocator's register mean. The hold buffer sits on the branch that both paths share; the hold path through it had 6.3 ps without it, against the stage's 10 ps margin, and the resizer accepted it because it only refuses a buffer that lowers the design's worst setup slack (-75 ps here). Run eco-repairs follows this up. The latest ``clk`` register is at 625.4 ps, ``axi_clk``'s at 419.2 ps, and the flop skew 166.2 ps.

Trials
------

* repeater-span: 80 um spans with the repeaters marked ``dont_touch`` and the repair buffers left in place, with the hold repair at the global route. 3,049 repeaters; placement -13.1 ps with 8 pins over their slew limits (from 445); the tree -125.7 ps; the global route -78.3 ps (TNS -1,183.7 ps), hold -17.8 ps SS and -4.4 ps FF, 3,342 s. Its worst path ran ``u_alloc/write_subbank[7]`` through the decode, two repair buffers and three repeaters into ``u_bank3/write_enable[1]``, and its write data went through eight buffers (above). Stopped as its detailed route began.
* first-repeater: as repeater-chains, with the first repeater of a chain that starts at a logic gate placed at the gate (6,472 repeaters). Placement -14.3 ps (``ingress_valid[3]`` into the allocator), the tree -90.0 ps, the global route -40.6 ps (TNS -750.4 ps), hold +7.0 ps SS and -3.9 ps FF: the two repair buffers in front of the first repeater are gone, and the same write-enable paths stay the worst. Stopped in its detailed route to free the cores for enable-span.
* enable-span: as first-repeater, with the write enables of all four banks at 120 um spans and the write data and addresses at 80 um (6,461 repeaters). Placement -14.3 ps, the tree -89.1 ps (TNS -48,144 ps; 5,084 hold buffers, 7.83%), the global route -46.5 ps (TNS -2,087.5 ps; 3,631 s at 6 threads), hold +10.1 ps SS and -5.1 ps FF. A probe on the stage's database with the same estimate reads the write enables at -32.7 ps (``u_bank1``) and -29.0 ps (``u_bank3``), from -40.6 ps in first-repeater, and the east banks' write addresses at +4.8 and +5.5 ps. The worst paths are now lane 0's write data into the east banks (-46.5 ps), which read -24.4 ps in first-repeater: here the tree stage kept its chain buffer, since it left the top's registers 18.8 ps after the target instead of 20.2 ps before it, and the top's registers clock at 503.2 ps instead of 480.9 ps (a select copy at 555.4 ps). The difference between the two trees is larger than what either change gained at the global route. Its detailed route then ran: 4,807 s at 6 threads, 0 violations; routed and extracted -46.6 ps (TNS -1,906.6 ps), hold -9.1 ps at SS and at FF (TNS -9.9 and -235.4 ps). Flat timing on the routed database (the same probe as above) holds every late budget: ``u_bank1`` +5.2 ps (``write_data[40]``), ``u_bank3`` +8.7 ps (``write_enable[1]``; repeater-chains: -35.0 and -29.2 ps), and early ``u_alloc`` +7.8 ps and ``u_bank2`` +5.1 ps at FF; ``u_bank0`` misses by 8.9 ps early at FF (``write_data[68]``), before the ECO stage's hold repair, which closed the same kind of miss in repeater-chains. The latest ``clk`` register is at 617.8 ps and the flop skew 137.5 ps. On that routed evidence both changes go into the flow (the commit after this record's first version). Its ECO stage (688 new or resized cells, 1,480 nets to route again) was running when this was written.
* The ECO stage on the routed top of run write-repeaters, with every net routed again (``eco_reroute_all 1`` in the scratch checkout): 19,116 violations after its first pass, 40 after twelve, then 22 and 14, where it stood for its last seven passes; stopped 3 h 46 min into the stage. Routing every net again does not bring the router to zero on that top either.

What the next pass needs
------------------------

* The allocator's ``request`` on the finished top: flat timing reads it 80.5 ps late after the ECO stage's hold buffer; the top's own timing reads it late too once its constraints are read after the tree (above).
* The write enables: the budgets leave the top 153 ps from the allocator's ``write_subbank`` to a bank's ``write_enable``, and the sub-bank decode alone takes about 70 ps of it. Neither span brought the east banks' enables inside their budgets at the global route (-31.3 ps at 120 um with the repair buffers in the chains, -55.0 ps at 80 um, -40.6 ps with the first repeater at the decode, -32.7 ps with that and 120 um). What is left is the decode's place in the path, or the split of the budgets between the allocator (whose ``write_subbank[7]`` leaves it 49.5 ps inside its own budget, routed) and the bank.
* The tree stage's chain buffer: its rule keeps the buffer when it brings the top's registers nearer the target, on either side. Whether the top should stay ahead of the target instead, for its write data into the partitions, against its read data from them and the partitions' early budgets, is not settled.
* The routed top's slews: the muxes' ``INVx4`` drive the first 80 um span of each write data chain in this run (the worst routed slews); the first-repeater trial puts a repeater at the inverter.
* The ECO stage converged here with 958 changed cells, where it had not with 1,667 and 2,628; the stage's new cells are mostly hold buffers (717), as the routed top's hold at SS reads -17.7 ps against +10.0 ps on the global route. The global route's parasitics agree with the extraction in the aggregate (on this run, total net capacitance extracted/estimated has a median of 1.07 and resistance 0.92 over 15,956 nets above 5 fF, a probe outside the build folder), so the shift in hold lies elsewhere, not found yet.
