top-end-to-end: the top built by the flow in one run, on the rebuilt partitions
================================================================================

The top was built from its placement to GDS in one scratch checkout at 8 threads, on run bank-guard's bank and run alloc-clock's allocator, whose databases were copied into its build folder. Synthesis was taken from run top-partitions, whose inputs are unchanged (the top's settings differ only in the M5 strap offset, which synthesis does not read); the partitions' placed views were written again by make. Floorplan, global placement and placement ran through ``make top-place`` on commit e2f8a77, with the power grid of commit 99cb1e4 and its feed points of 2bd6f88. From the tree on, the stages ran one after another with the make recipes' commands on commits 6adcdb3 (tree) and 74ce5e1 (later stages, which differ only in the ECO stage's scripts): make would have rebuilt the copied partitions from their hashes.

Placement
---------

Floorplan 26 s, global placement 170 s (timing-driven worst slack -890 ps), placement 428 s: worst setup -6.0 ps with ideal clocks on the partitions' budget views, 78% of the core's rows in use. One slew miss remained at placement, the register-bus reset's port net into its synchronizer's first stage (700 ps), which the global route's repair buffers.

Tree
----

The tree stage of commit e2f8a77 on this placement read setup -76.3 ps (TNS -36,508.2 ps) and hold -149.7 ps at SS and -102.4 ps at FF after its repair. The bus registers clocked 166 ps ahead of the core registers (read one corner a session; 302.8 against 486.3 ps in the stage's own two-corner session), and the configuration registers' paths into the core's comparators could not be held. Three changes were tried at the tree stage on the same placement and kept (commit 6adcdb3), after a review that had no part in them (doc/design_review.rst, CR-16 to CR-21):

* a delay chain behind the divider's clock gate, sized to bring the ``axi_clk`` registers to 10 ps before the ``clk`` registers and corrected from a session with the slow corner alone. A chain in front of the gate (9 buffers) met hold at SS (+9.8 ps) but the two-corner session read its delay at the slow corner at FF too, and the stage chased -82.3 ps of hold at FF. Behind the gate, 8 buffers gave +9.8 ps at SS and -5.5 ps at FF;
* the tool's tree buffered every 50 um (``-distance_between_buffers 50``). Lane 0's select copies, which launch the write data into the east banks' pins, hung behind two plain repair buffers on the tree's upper nets and clocked at 586.5 ps (late) against a register mean of 486.1 ps. With the spacing, 575.6 ps, and setup -67.6 ps;
* registers far from their clock driver with a slow clock moved to a near leaf or given a leaf buffer of their own (10 registers, 5 moved, 5 on 2 buffers), and the divider's gate on the head's net before the top's chain is sized.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree stage, same placement
     - e2f8a77
     - with the chain in front of the gate
     - 6adcdb3 (this run)
   * - setup at SS
     - -76.3 ps (TNS -36,508.2)
     - -75.5 ps (TNS -35,734.9)
     - -49.1 ps (TNS -9,503.6)
   * - hold at SS, FF
     - -149.7, -102.4 ps
     - +9.8, -82.3 ps
     - +9.9, +7.9 ps
   * - hold buffers
     - 7.77% of the cell area
     - 7.92%
     - 6.77%
   * - ``clk`` registers, ``axi_clk`` registers (stage's reading, SS)
     - 486.3, 302.8 ps
     - 485.5, 468.1 ps
     - 464.1, 444.0 ps (one corner alone: 456.5 ps)

In this run the tree stage took 276 s: taps at 252.4 to 256.6 ps at SS (spread 4.2 ps), the allocator's branch with two delay cells, no chain buffer in front of the head (the top's registers at 464.1 ps against a target of 472.7 ps), 7 divider chain buffers, 4,423 hold buffers.

Global route
------------

3,385 s, overflow 0 before and after the repair. Repair rounds: -33.1 ps (TNS -1,317.9 ps), -33.4 and -33.4 ps, against -53.1, -42.2 and -42.3 ps in run top-partitions. Final: setup -33.4 ps (TNS -1,495.4 ps), hold +0.8 ps at SS and +5.0 ps at FF. The worst paths still start at lane 0's select copies and end at the east banks' write data pins (``u_bank1``, ``u_bank3``).

Detailed route
--------------

5,102 s at 8 threads, beside the two partitions' runs: 21,769 violations after the first pass, then 5,317, 3,929, 354, 25, 12, 12 and 0.

ECO
---

On the routed database's extraction the flow read setup -46.0 ps (TNS -2,192.0 ps) and hold -10.1 ps at SS and -35.0 ps at FF (TNS -8,600.0 ps). The stage's repairs made or resized 1,635 cells (746 in run eco-reference) and changed the pins of 1,531 routed nets, and 3,286 nets were routed again. No driver came within 20 ps of the slew limit, so the new driver swap changed nothing. The router stopped once on a pin without an access point, and the retry cleared its neighbours::

   eco: no access point on u_register_block.counter_value\[471\]$_SDFF_PN0_/SE; wires of 79 nets on 38 cells around it removed

It then had 27,656 violations after its first pass, against 21,769 in the first detailed route. At this record's commit the ECO stage was still routing, and the final stage, GDS, sign-off and flat timing had not run. The run's databases are kept in the build cache for the stages that remain.

The ECO stage ended after 5,638 s with 8,566 router violations: 27,656 after the first pass, 10,621 after the second and 8,566 from the third pass to the 64th (4,782 shorts, 2,377 end-of-line keep-outs, 609 metal spacings and 798 others, mostly on M2 to M4, about 500 of them against the supply). After the stage the flow read setup -43.6 ps and hold +12.6 ps at SS and -9.7 ps at FF. The database cannot be signed off, so the run has no final database, GDS or sign-off.

The same stall has now been seen three times where the stage kept the unchanged nets and had many cells to place among their routes: run budget-views (2,628 new or resized cells, 5,113 violations), run alloc-eco-reroute's first ECO (945 cells, 539) and this run (1,635 cells, 8,566), each after the pin-access retry had run. Where few cells changed (746 in run eco-reference, 427 in budget-closure) the router converged to 0. The cause inside the router was not found. The top's ECO stage now routes every signal net again (commit of this record), as the partitions' do and as run alloc-eco-reroute's second ECO did, which routed clean; it costs about as long as the first detailed route. The run is to go on from its routed database with that stage.

The ECO stage was run again on the routed database with every signal net routed again (commit 5cba1fd), and made the same 1,635 changes. Its router had 23065, 6056, 4668, 679, 189, 142, 88, 64, 42, 42 violations after its passes when this record was written, about 110 minutes in; the stage had not ended, and the final stage and sign-off had not run.

The session ended before that stage did, and the build cache did not survive into the next session, so the run has no ECO result, final database, GDS or sign-off. The top was next built by ``make signoff`` from an empty build folder, on a bank built to its sign-off budgets (run clean-build).
