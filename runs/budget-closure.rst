budget-closure: the bank's port budgets by interface, the slot select in copies, and the top held to its partitions' input slew
=============================================================================================================================

The run started from the databases of run second-closure in the same build folder. The bank's sign-off ran again on its unchanged final database with the new budget table (commit d3ab165). The top ran again from synthesis, because its RTL changed (the ingress lane's slot select), with the flow of commit 18934e1. The allocator's databases and sign-off are run second-closure's: its RTL, constraints and flow did not change, and its synthesis came out the same. The top ran at 8 threads.

What changed and why
--------------------

* The bank's input budgets are set by interface (doc/specification.rst, Partition port budgets). The flat timing of run second-closure put the write data 506 to 719 ps after the banks' register mean, against a single 40% share of 356 ps, while the bank's own paths left the write data 237.1 ps of slack at that share. Each input group now gets the latest arrival that leaves its slowest path inside the bank 10 ps, rounded down to a whole percent: 65% for the write data and address and the read sub-bank and address, 62% for the reset, 57% for the read enables and 52% for the write enables, which open the sub-banks' clock gates. The flow still builds the bank to 40% on every input, and the bank's sign-off reads the budgets from constraints/corsica_bank_budgets.sdc after its own constraints.
* Each ingress lane holds its slot select in eight copies, one for each 32-bit slice of the write data. As one register its fanout to 256 mux inputs took 137 ps through four ``BUFx6f`` before the mux (flat timing, run second-closure). At the top's global route the select now takes 40 ps through one buffer.
* The partitions' views that the top's flow reads hold every input to 100 ps of slew, and the sign-off views keep the kit's 320 ps. At 352 ps of slew on an east bank's write data pin, the bank's own hold buffer behind it took 339.5 ps (flat timing, run second-closure).
* The top's global route repairs slew alone in a third round, after its two rounds of repair. In run second-closure the second round's incremental route left 31 nets over 320 ps at the east banks' pins.
* The top's tree and later stages read views of the partitions' final databases instead of their tree stage. The allocator's final tree reaches its registers 24 ps later than at its tree stage (286.2 against 262.4 ps at SS), and the top balances its own registers to the partitions'.

Trials that were not kept
-------------------------

* Repair at the top to half the kit's slew limit on every net (``repair_design -slew_margin 50``). Placement found 9,500 nets over 160 ps and inserted 29,764 buffers. The buffers of the loop's nets, which also reach the east edge, were strung across the die and back (one path from an egress head register ran through buffers at x = 186, 332, 405, 237, 192 and 130 um before its first gate near x = 123 um), and the placed worst slack was -1,167.5 ps. The slew limit was moved to the partitions' input pins instead.
* Flat timing on the top's placed and tree databases with placement estimates (a probe in a scratch folder): with the top's tree estimated on the signal layers, the partitions' register means came out about 120 ps later than the top's, and both the setup and hold margins were meaningless. Only extracted databases are read for the port budgets.
* With the partitions' views from their tree stage, the top's global route reached -5.8 ps. That route was not continued when the views changed.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - ``corsica_pb``
   * - synthesis
     - 15,521 cells and 5,321 flops (second-closure: 15,432 and 5,237), the 84 more flops being the select copies
   * - placement
     - 507 s; -47.5 ps (TNS -277 ps) against the partitions' clock margins, ideal clocks (second-closure: -59.5 ps, TNS -7,637 ps); the worst paths are scan inputs into ``u_bank0``
   * - clock tree
     - 317 s; -21.0 ps (TNS -259 ps), hold +12.5 ps SS and +9.9 ps FF (second-closure: -59.9 ps, TNS -6,479 ps)
   * - global route
     - 1,669 s; overflow 0; -13.8 ps after the first round, -6.5 ps (TNS -6.5 ps) after the second and third; no slew or capacitance violation left; hold -24.9 ps FF before the ECO stage
   * - detailed route
     - 3,200 s; 0 violations at the end
   * - ECO
     - routed -55.9 ps (TNS -1,444.5 ps), hold -45.7 ps SS and -41.3 ps FF (extracted in a session of its own); 427 new or resized cells, 272 routed nets with new pins, 805 nets to route again. The detailed router then stopped in its first pass::

         [ERROR DRT-1231] Pin gen_ingress\[0\].u_ingress_lane.gen_slot\[2\].data_q\[252\]$_DFF_P_/SE does not have access point

       so the stage wrote no database, and the final stage, the GDS and the top's sign-off did not run. The stage's steps up to the router were run again in a scratch session: the register is an unchanged ``SDFHx1`` at (14.742, 241.110) um, and none of the 427 changed cells (40 of them registers, 93 hold buffers, 169 ``BUFx4f``) stands within 6 um of it across or 2 um along the rows. The router's pin access, run afresh on a database whose other routes are kept, found no access point for a pin that nothing near it had moved. In run second-closure the same stage ran through.

The routed worst paths are the east banks' write data, as in run second-closure. The select now takes 36 ps through one buffer, and the slews at the banks' pins are about 18 ps, but the select registers hang on a slow leaf of the top's register tree (113 ps, 24 sinks) and clock at 548.8 ps, and two stages of ``BUFx6f`` across the allocator's span take 150 and 115 ps::

     548.8 ^ gen_ingress[1].u_ingress_lane.gen_select[1].select_q[1]$_DFF_P_/CLK
     626.5 ^ .../QN
     761.9 ^ _17547_/Y (OA222x2_ASAP7_75t_R)
    1095.8 v place14081/Y (BUFx6f_ASAP7_75t_L)      149.9 ps
    1238.6 v place14079/Y (BUFx6f_ASAP7_75t_L)      115.3 ps
    1238.6 v u_bank3/write_data[304] (corsica_bank)  -55.9 ps slack against the bank's view

At the global route the same paths read -6.5 ps, so the global route's estimate of these wires is about 50 ps short of their extraction, as in run second-closure (-7.3 to -57.9 ps).

Sign-off and budgets
--------------------

``corsica_bank``: SIGNOFF PASS (``signoff run signoff/corsica_bank.toml``, 28 checks passed, 6 minutes) on run freeze-signoff's final database with the budgets by interface; setup +2.0 ps (``read_data``), the write data +14.8 ps at SS against their 65% budget, hold +5.1 ps.

The port budgets were judged again on run second-closure's flat timing (``python3 scripts/targets/port_budgets.py build/flat_timing``), since the top of this run has no final database:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Copy
     - 40% budget (second-closure)
     - budgets by interface
     - worst pin
   * - ``u_bank0``
     - -175.5 ps
     - -4.3 ps
     - ``write_data[64]`` early at FF
   * - ``u_bank1``
     - -325.1 ps
     - -102.8 ps
     - ``write_data[83]`` late at SS
   * - ``u_bank2``
     - -150.2 ps
     - +4.0 ps (holds)
     - ``write_data[419]`` early at FF
   * - ``u_bank3``
     - -363.0 ps
     - -140.8 ps
     - ``write_data[436]`` late at SS
   * - ``u_alloc``
     - -44.1 ps
     - -44.1 ps
     - ``write_valid[1]`` output at SS

What the next pass needs
------------------------

* The top's ECO stage, which keeps the routes of unchanged nets, can stop in the router's pin access on an unchanged cell (DRT-1231); it has no fallback to routing every net again, which took the top 103 minutes in run freeze-signoff.
* The east banks' write data: the select registers on an early leaf of the top's register tree, stronger repeaters across the allocator's span, and a global-route estimate that matches the extraction of those wires. The top's flow meets the banks' views, not their budgets: at ``write_data[339]`` the bank's final view lets the data arrive 64.7 ps after the bank's clock pin (37.7 ps after the top's 27 ps of uncertainty), where the 65% budget ends 84.4 ps before it (taking the view's 226.6 ps from the clock pin to the register mean). The bank's own sign-off reads it otherwise: there ``write_data[810]`` reaches its register 187.3 ps after the pin, through the bank's hold buffer (124.7 ps) and port buffer, and that register clocks 56.4 ps before the reference register, so the pin must be reached 21.5 ps before the next edge at the bank's clock port, and the reference register clocks 270.5 ps after the port. So the view's setup arcs let the write data in about 59 ps later than the bank's own timing. That latency of 226.6 ps, to which the top also balances its own registers, is about 28 ps short of the register mean that flat timing finds behind ``u_bank3``'s clock pin (493.9 ps against a pin arrival of 239.1 ps in run second-closure). The view is written with the partition's constraints read without driving cells and ideal input transitions; whether its arcs carry the 5% derates was not checked.
* The west banks' write data arrive up to 4.3 ps before the banks' register mean at FF, where the bank's budget allows none.
* The allocator (a trial on copies of its final database, not run through the flow): its M4 short is reported by the router at the ECO stage, and lies where the net drops from M5 beside the free-list macro's pin edge, its via's M4 pad 31 nm inside the macro's obstruction in a channel whose tracks are all taken. Two repeaters on the 87 um wires into and out of the west-edge ``write_address`` registers took ``write_address[16]`` from -38.6 to +17.2 ps (extracted RC of the split nets, not rerouted), and a buffer for the registers of the two loop gates whose registers stand in two groups 25 to 29 um apart took the clock-pin slew from 83.3 to 49.3 ps at TT, at 18 to 28 ps more latency on those registers. Each needs a change to the common clock-tree or ECO stage and a run of the allocator from its tree.
