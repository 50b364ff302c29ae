alloc-signoff: the allocator routed and its first full sign-off
==============================================================

Run of ``make alloc-final`` (floorplan to placement at 5 threads, the clock tree at 6, the rest at 6) and ``signoff run signoff/corsica_alloc.toml --record``. Synthesis to clock tree were made at e75a6a1, the global and detailed route at 6e37269 with the routing settings of 75d1a96 (``route.tcl``), and the ECO and final stages at 75d1a96. The sign-off configuration gained the constant ``write_subbank`` bits under ``[[allow]]`` and the banks' memory under ``[[macro]]`` (the top's bench elaborates the banks), and its second run (with ``--record``) is the one reported here. A third run, with the six rows in signoff/pending, read ``SIGNOFF OPEN corsica_alloc (not signed off): 24 passed; open: mutants, slack, clocks, electrical``. The last run, on the same database with the loop's shift budgets and the stronger bench, reads ``SIGNOFF OPEN corsica_alloc (not signed off): 24 passed; open: slack, clocks, electrical`` (mutants PASS), with four rows pending.

What changed against alloc-route
--------------------------------

* The global route's repair no longer repairs hold (``route.tcl``). At 6e37269 it did, and its hold buffers, moved off their drivers by legalisation, took the worst path from -80.8 ps to -283.2 ps at SS (``slot_emptied`` to ``slot_filled`` in group 3, 240 ps in one ``HB4xp67``). A second setup round inside the global-route stage stopped on congestion in the incremental route (GRT-0116) and was dropped.
* The detailed route ran in full (1,911 s, 0 violations), where alloc-route stopped a trial after two passes.
* The ECO stage (2,556 s) repaired on the extracted routes: slews (10 buffers in 26 nets), setup by sizing (259 cells, 154 of them to a faster Vt) and hold (339 delay cells), and routed every net again.

Results
-------

Flow reports, extracted parasitics:

* global route: overflow 0; setup -119.3 ps at SS, hold -69.0 ps at FF (global-route estimate)
* routed: setup -101.3 ps at SS, hold -52.9 ps at FF
* after the ECO: setup -60.5 ps at SS, hold +8.1 ps at FF, 0 router violations
* clock tree: 9,565 registers, mean insertion 305.2 ps at SS, skew 60.0 ps at SS and 38.6 ps at FF; 4,066 hold buffers (5.54% of the cell area) after the tree

Sign-off, lines from its report::

   SIGNOFF FAIL corsica_alloc (not signed off): 23 passed; failed: mutants, slack, clocks, electrical
   fail setup/func/SS: -0.060541 ns (at least 0), g_group[3].u_group.g_member[3].u_subbank.queue_words[2]$_SDFF_PP0_/QN to g_group[3].u_group.u_free_list.u_macro/wdata_in[57]; 87 of 19950 endpoints miss
   fail output_setup/func/SS: -0.021989 ns (at least 0), write_address[21]$_DFF_P_/QN to write_address[21]; 66 of 104 endpoints miss
   fail output_setup/shift/SS: -1.7298 ns (at least 0), read_set[10] to available[2]; 4 of 104 endpoints miss
   fail slew/func/SS: 10 pins over; worst write_address[25]$_DFF_P_/D 0.415 ns (at most 0.32)
   fail slew/func/TT (clocks): 260.02 ps (at most 60), g_group[3].u_group.u_write_arbiter.last[3]$_SDFFE_PP1P_/CLK; 106 of 9565 pins over
   fail all (mutants): 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   PASS drc, lvs, routing, ir, crossings, equiv, gatesim, bench, coverage, power
   figures: cell_area_um2=7498.1 core_area_um2=12872 power_mw=39.537 hold_slack_ns=0.008109

The run's own notes: the DRC deck ran on 36 of the die's 144 windows, the kit has no LVS deck, and ``fakeregfile_128x64`` is a black box taken as its LEF pins.

What it decided
---------------

Each remaining miss stands in signoff/pending with its figure and cause:

* setup at SS, -60.5 ps: group 3's queue counters to its free-list macro's write data; sizing alone recovered 41 ps, and the rest needs buffering or placement, which the ECO stage cannot do on this database (RSZ-0074)
* the output registers' wires to the east pins, -22.0 ps over 66 ports
* the shift mode's loop budgets: the constraints gave ``read_set``, ``request`` and ``available`` the default budgets in shift (40% in and 75% out of 10 ns), which left the combinational path from ``read_set`` to ``available`` no time (-1,730 ps). The constraints and the configuration now give the loop its fixed budgets in both modes; the flow's own mode is unchanged, so the database stands, and the sign-off run on it afterwards no longer fails in shift (its setup figure is -60.5 ps, recorded with ``--record``). This row left signoff/pending.
* slews, ten pins after the ECO's repair
* clock slew at TT: the loop's clock gates drive up to 20 registers each with the tree's buffers taken out below them (alloc-route), and 106 clock pins see up to 260 ps
* mutants: 20 of 30 caught. The allocator's configuration ran only the workload test on each mutant, which barely reuses a pointer. Its run list now holds the bench's twelve runs, and the bench gained three checks (``bad_free``: all 4,096 handles held across a core reset are presented, then the free and bad-free counts are audited over the register bus and the groups refilled; ``churn``: a read of one address in each row not yet handed out since the reset; ``stranded``: rounds of one free per sub-bank with the groups full). ``signoff run --only lock,design,bench,mutants`` on that bench caught 28 of 30 (93.3%) and 19 of 20 in control logic, and the top's draw stayed at 30 of 30 and 20 of 20. The three survivors all touch only the rotation state of a free-list macro's read arbiter (``read_last``). A simulation with a request counter added to a copy of the RTL outside the repository saw at most one read request per group in any cycle over all twelve runs, which is why no run observes them; the sign-off's own proof did not settle them in its time. The row left signoff/pending.
