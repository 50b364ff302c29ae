Design review
=============

The plan was reviewed against the statement of work by working concrete cases through it. Each finding with an ID of DR, SR or AR was fixed in the plan before the RTL was written, and the CR findings came from a review of the closure plan after RTL freeze. The last column gives the test or run that covers it and its outcome so far.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 27 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, outcome
   * - DR-1
     - critical
     - Both resets asserted together. The divider was held in reset with its gate closed, so ``axi_clk`` stopped before the register block saw its reset, and a register-bus reset released first never ended inside.
     - While both resets are asserted, the divider holds its gate open and the register block is reset at the core rate. The internal register-bus reset lasts until the divider runs again, which then starts at a fixed phase.
     - Bench run ``test=reset_joint``: both resets released in both orders and together, at every phase, from a random start, with an AXI access in the first cycle allowed: passes (commit 4176ea8). Four-state reset simulation ``scripts/run_reset_x.sh``: passes after ``s_axi_rresp`` got a reset (commit 859d47a). Gate simulation from all ones: not yet run.
   * - DR-2
     - critical
     - All four egress lanes read one lane group for eight cycles. Four gather words fill at one edge, the single write port drains them in four cycles, and a one-word buffer drops up to six freed pointers.
     - Two gather words per sub-bank, and full words take the write port in a fixed rotating order.
     - Bench run ``test=group_read``: 64 cycles of reads on one group, then the group is filled. The free count read over AXI must equal 1,024 less the cells held. Passes (commit 4176ea8), and ``test=churn`` drives every sub-bank the same way.
   * - DR-3
     - critical
     - Bank channels of 8 um. A macro pair sends 523 nets through its channel against 291 usable vertical tracks.
     - Channels of 16 um (14.3 um needed at 75% of the M3 and M5 tracks). The bank becomes 208 x 120 um, and after its global route 207.990 x 123.12 um.
     - Bank global route with no overflow, congestion map and layout picture in runs/. Passes: no overflow after 23 of 50 passes, and the detailed route ends with no violation (runs, bank-route). The first pass had overflowed by 46,337 on the logic band's horizontal layers, not in the channels (runs, partitions-new-outline).
   * - DR-4
     - critical
     - The strip's west end left 30 x 50 um for 3,124 scan flip-flops and 1,084 pins on 50 um of edge.
     - The allocator moves to the center, the strip grows to 80 um, and the pins use M4 and M6 along the strip and M6 along the banks.
     - Top placement with its density map and pin placement: the strip is at about 23% (runs, top-first-placement). The floorplan check in CI covers the partitions; the top's is not yet written.
   * - DR-5
     - critical
     - Macro power alone is 1.11 W/mm2. With one feed point per bump on a 50 um grid the drop reaches 3.8%.
     - Each rail is fed on a 50 um grid, offset by 25 um, each point spread over the M9 straps under a 16 um pad.
     - ``signoff`` ir at every level and the script that adds the top's and a partition's drop. Fails: with the feed points under the bumps the top drops 6.90% on VDD and 5.26% on VSS, and with the allocator's 0.44% the sum is 7.34% against 3% (commit 35a2d47, runs, top-route). The partitions alone pass (bank 0.14%, allocator 0.44%).
   * - DR-6
     - major
     - A ready register loaded high in the cycle before the synchronized reset asserts stays high in the first reset cycle, so a transfer is accepted and lost.
     - Every ready output is forced low from the first cycle in which the logic behind it is in reset.
     - Bench runs ``test=reset_alone`` and ``test=reset_joint``: every valid held high across each reset's assertion, no handshake while in reset. Pass (commit 4176ea8).
   * - DR-7
     - major
     - After a core reset a stale handle is read, its pointer is freed while it is still among the fresh words, and it is later handed out twice.
     - One allocated bit per pointer. A read of a pointer that is not allocated frees nothing and is counted as a bad free.
     - Bench run ``test=bad_free``: never-returned handles, handles held across a core reset, one handle on two lanes at once, a handle read twice, and ``test=churn``, which reads every freed handle a second time. Pass (commit 4176ea8). Later ``test=bad_free`` also presents all 4,096 handles held across a core reset and audits the free and bad-free counts over the register bus, and ``test=churn`` reads one address in each row not yet handed out since the reset; both pass, and the allocator's mutant draw caught 28 of 30.
   * - DR-8
     - major
     - With the read combine at the east end, about 3,360 nets cross the die center against 1,248 tracks beside the allocator.
     - The west banks' read data is combined at their pins in the strip, leaving about 2,300 nets, routed on M6 over the allocator and the banks.
     - Top global route with no overflow, congestion map in runs/. Fails so far: 1,026,268 overflow after three passes on planned abstracts, over the allocator on M6 and at the east end (runs, top-first-placement). On the real partitions' clock-tree views, the first pass overflows by 611,470, over the allocator on M6, in the channel rows beside it and along the banks' facing edges, with the outer parts of the banks nearly unused (commit d66b7b8, runs, top-global-route-probe). Synthesis had merged the four banks' read data into one gate at the east end, so 3,292 nets still crossed the center. With the pair words kept, 2,266 cross, and ten rounds of rip-up leave an overflow of 1,141 (18,895 before), fifty rounds 121 with detours that cost up to 1 ns. About 1,890 west-east tracks lie beside the allocator, so the channel rows grew to 16 um each (commit 3210752, runs, top-read-combine). With them the top's global route ends without overflow after eleven rounds (commit 3f75918, runs, top-read-combine). With the allocator's origin on the top's tracks the global route ends without overflow after 15 rounds and the detailed route with no violation (commit 832be97, runs, top-route). Passes; the congestion map in runs/ is still that of top-read-combine's ten-round route.
   * - DR-9
     - major
     - With the egress head registers at the east edge, the read set reached the allocator at 372 ps against 300 ps.
     - The egress holding buffers and the arbiter sit against the allocator's east side, with budgets of 300 ps (read set in), 530 ps (``available`` out) and 500 ps (``request`` in).
     - Placed timing of the top at the slow corner and the flat timing script. The allocator alone placed at -23.6 ps with the read set entering on its east edge, which led to AR-2. Top placed at -2.3 ps with the loop's ports inside their budgets (commit df5a1fd, runs, top-placement-closed). Flat timing on the routed levels' sign-off views misses the allocator's port budgets by 217.1 ps at worst, on the output ``write_subbank[14]`` (commit 19f6133, runs, top-route); the loop ports' own margins were not read out of it.
   * - DR-10
     - major
     - Lane ``i`` owning index ``i`` in every bank leaves lane 3 without a sub-bank at three sub-banks per bank.
     - Lane ``i`` owns the sub-banks with ``s mod 4 = i``. Five sub-banks per bank are excluded.
     - ``scripts/run_subbanks3.sh``: elaboration and short traffic at three sub-banks per bank. Passes (commit 859d47a).
   * - DR-11
     - major
     - After one cycle in which a lane's whole group is read, a cell waits in the FIFO for as long as the lane runs at full rate, and a third such cycle pushes a handle past four cycles.
     - The interface specification fixes the FIFO and ready policy and states the handle and read latency bounds with their conditions.
     - Bench run ``test=overflow``: one lane group blocked for one, two and three cycles under full-rate ingress, each handle's latency checked (3, 4 and 5 cycles). Passes (commit 4176ea8).
   * - DR-12
     - minor
     - A sub-bank whose macro queue and prefetch buffer are empty holds up to seven freed pointers in a partial gather word and stays ineligible.
     - Freed pointers go straight from the gather buffer to the prefetch buffer when the macro queue is empty.
     - Bench run ``test=stranded``: fill a group, free seven cells per sub-bank, and the lane allocates again at once. Passes (commit 4176ea8).
   * - SR-1
     - major
     - A handle held across a core reset is read after its pointer has been allocated to a new cell. The allocated bit is set, so the new cell is returned and freed, and no error is counted.
     - The interface specification makes a core reset void every handle and requires the queue manager and egress schedulers to discard them before the first cell after the reset. The bitmap's claim is limited to pointers not yet allocated again.
     - Interface specification, "Reading a handle". Bench run ``test=bad_free`` presents held handles before any new cell and checks that they are counted and free nothing. Passes (commit 4176ea8).
   * - AR-1
     - major
     - The first placement of the allocator at the plan's 140 x 64 um came to 88.9% utilization, since its cells take 5,700 um2 against 3,900 planned.
     - The allocator becomes 156 x 86 um, the center strip 100 um and the die 426 x 340 um. The banks' pin zones shrink to 130 um, so that no bank pin lies over the allocator.
     - Placement of the allocator on the new outline: 59.3% utilization, +0.1 ps. The floorplan check in CI passes on it (runs, partitions-new-outline). At RTL freeze the outline became 156 x 90.18 um, 56% of its core at the floorplan (runs, freeze-signoff).
   * - AR-2
     - major
     - With the arbiter on the allocator's east side and ``available`` on its west edge, ``read_set[4]`` to ``available[0]`` crossed the block and missed by 23.6 ps at placement, with three gates and about 85 ps of wire.
     - The loop's three ports move to the allocator's west edge, and the egress holding buffers and the arbiter to its west side, beside the ingress lane control. The handles from the east edge reach the holding buffers through a registered path.
     - Allocator placement: ``read_set`` to ``available`` +0.5 ps. Top placement on the real abstracts: the read set reaches the allocator at 124 ps against 300 ps and ``available`` leaves by 330 ps (runs, top-real-abstracts). With the holding buffers' registers loading whenever free, the read set arrives at 283.7 ps and ``available`` leaves by 486.8 ps (commit df5a1fd, runs, top-placement-closed). Flat timing not yet run.
   * - AR-3
     - major
     - At the first top-level placement ``request`` reached the allocator at 620 ps against the 500 ps budget, because ``ingress_valid`` arrives at 355 ps on the west edge and crosses about 140 um to the allocator (setup slack -93.6 ps).
     - The allocator precomputes both outcomes of each lane's commit, so ``request`` only selects at its registers and may arrive at 600 ps. The ingress lane control is placed against the allocator's west side.
     - Allocator at synthesis: +115.4 ps from ``request`` (commit 374253d). Top placement on planned abstracts: ``request`` arrived at 1,601 ps, with the ingress control pins away from the strip. With the control pins in the strip's middle and the real abstracts it arrives at 626 ps, the latest path starting at the core reset register (runs, top-real-abstracts). With a copy of the reset's last stage for each lane's request it arrives at 589.2 ps, and the top places at -2.3 ps (commit df5a1fd, runs, top-placement-closed). Flat timing not yet run.
   * - CR-1
     - major
     - A bank 113.4 um high (the outline goal of 23,600 um2 at 55%) with its logic band cut from 37.8 to 28.1 um. The band then offers about 899 horizontal tracks at the global router's adjustment for the same 900 or so crossing nets, and a trial at 120.21 um had already overflowed in its second global-route round.
     - A lower bank is tried only with a change that cuts the band's crossing count or raises its track supply at the cause (the read select and write-data fan-out against the pair channels, the pin spread along the strip-facing edge, the pair channels' width, the band's layer use), each judged at global route with its congestion map. After three such attempts that miss, the bank keeps 123.12 um and the goal stays a listed miss.
     - Bank outline attempts at global route (runs/bank-outline-*.rst).
   * - CR-2
     - major
     - The top's outline goal of 148,700 um2 with banks 123.12 um high. Two banks and the strip already take 368.42 um of height, and channel rows of 7 um beside the allocator overflowed (run top-read-combine), so the top cannot reach its goal while the bank keeps its height.
     - The top's goal follows the bank's outline: it is listed with the bank's goal, with the bank's height as its cause, until a lower bank routes.
     - signoff/pending, ``corsica_pb:goals:die_area_um2``.
   * - CR-3
     - major
     - The top's static IR drop of 4.24% on VDD and 3.73% on VSS against its new share of 2.5% (run eco-estimate). Moving the share from 2% to 2.5% leaves the top failing, since the M8 straps stay 0.6 um wide, the strip's own M5 pairs stand on 5.4 um, and not every crossing of M8 with a partition's M5 supply pins has a via stack.
     - The grid changes: the via stacks' cut arrays are limited so that M8 can be as wide and dense as the current needs, every crossing of M8 with a partition's M5 supply pins gets a stack, and the strip's M5 pairs are made denser. The specification derives the grid from each partition's current, the strip's current and the feed points.
     - Top grid runs (runs/grid-*.rst) and the top's sign-off ir check.
   * - CR-4
     - critical
     - The clock budget's lines (150 ps from the port to the taps, 250 ps inside each partition, the top within 30 ps of the partitions) against the measured tree: taps at 235 to 276 ps, partition means of 305 to 317 ps (allocator) and 255 to 271 ps (bank), and a spread of each level's own registers about its mean that the budget has no line for. The allocator's late tail of about 55 ps, the top's early tail of about 25 ps and the top's 30 ps offset alone exceed the 100 ps skew limit, and the latest register reached 615.1 ps against 595 ps (run eco-estimate).
     - The budget is re-derived with means and tails (specification, Clock tree): taps at about 240 ps, each partition's mean near 270 ps with the allocator within 10 ps of the bank, each partition's late tail at most 40 ps, and the top's registers within 10 ps of the partitions' mean with an early tail of at most 25 ps, which gives a latest register near 550 ps and a skew near 85 ps. The allocator's tree is rebuilt to it.
     - Flat timing on the final databases (``scripts/targets/insertion_delay.py``, ``scripts/targets/skew.py``).
   * - CR-5
     - minor
     - The channel rows above and below the allocator counted as part of the strip. They were sized for routing (2,266 crossing nets) and their cells fill only about 8 to 20% of them, so they are plain channels, and at 16.02 um they exceed the 10 um limit.
     - They stay a listed miss (``scripts/targets/channels.py`` counts them). Rows of at most 10 um are tried again only when the closure work frees enough west-east tracks; the 7 um rows of run top-read-combine are the first attempt on record.
     - signoff/pending, ``corsica_pb.channel_width_um``.
   * - CR-6
     - critical
     - The re-derived clock budget did not say how its figures are measured. Read as underated latencies, its 575 ps becomes 604 ps with a 5% late derate and its 85 ps of skew 138 ps between a late and an early derate.
     - The specification (Clock tree) defines every figure as the derated arrival that the target scripts read in flat timing: the latest register's late arrival, and the skew between the latest and the earliest register under one derate.
     - ``scripts/targets/insertion_delay.py`` and ``skew.py`` on the final databases.
   * - CR-7
     - major
     - Bank taps at 235 ps and the allocator's at 255 ps with its mean 10 ps late meet every line of the budget's first draft, and give 575 ps against an earliest top register of 470 ps: 105 ps of skew. The draft took the tap spread and the allocator's offset on the late side only.
     - All five partition register means (tap plus own latency) must lie in one window of 515 to 535 ps, and the allocator's branch is delayed on its register mean rather than its tap.
     - Flat timing on the final databases; the top's tree stage prints each partition's register mean.
   * - CR-8
     - major
     - The draft had no line for the top's late tail or the partitions' early tails: the top 10 ps late with a 61 ps late tail reaches 596 ps, and a bank at a 235 ps tap with a 34 ps early tail opens the skew to 104 ps.
     - Rows for both tails: early tails at most 25 ps, late tails at most 40 ps, at every level.
     - Flat timing on the final databases.
   * - CR-9
     - major
     - Nothing was budgeted at FF, where the wire-led taps and the cell-led top tree move against each other; a worked case gives about 105 ps of skew at FF with every SS line met. The skew script reads both corners (102.9 ps at FF in run eco-estimate).
     - The specification states that the limits are read at both corners in flat timing with no FF line of their own, and that hold across the boundaries is judged at FF in flat timing.
     - ``scripts/targets/skew.py`` at FF; no FF budget yet.
   * - CR-10
     - major
     - ``axi_clk`` appeared in no line: its path through the divider's gate and its own tree, and the spread of its registers, were not budgeted, and its skew read 103.8 ps at SS in run eco-estimate.
     - Rows for ``axi_clk``: at most 600 ps to its latest register (714 ps limit) and at most 85 ps of skew among its registers.
     - ``scripts/targets/skew.py`` and ``insertion_delay.py``, which read every clock.
   * - CR-11
     - major
     - The port budgets count from each partition's own register mean, and the clock budget lets those means differ: on the allocator's write command into a bank, which had +5.2 ps routed in run enable-span, a 10 ps offset would leave -4.8 ps. The review also found that the floorplan text's 153 ps for the top's share of that path does not follow from the budget tables as it read them (267 ps).
     - The specification states that a difference of means within the window comes out of the top's share. The 153 ps figure is still to be checked against the budget views.
     - ``scripts/targets/port_budgets.py`` in all four bank placements; the 153 ps figure not yet checked.
   * - CR-12
     - major
     - The port budget tables give only latest arrivals and maximum external delays, so hold across the boundaries has no earliest budget, while the clock budget alone allows 85 ps between the allocator's latest register and the top's earliest.
     - Not fixed in the tables: hold across the boundaries is judged in flat timing at FF on the final databases, and the budget views carry each pin's earliest arrival from budget_views.py.
     - Flat timing at FF (``scripts/flat_timing.tcl``).
   * - CR-13
     - major
     - The new grid's strip straps against the partitions' pin edges. Each bank's 130 um pin zone has about 50 of the strip's M5 pairs on their 2.58 um pitch, each pair and its stacks covering about 8.7 M3 tracks, so about 260 bank pins per bank lie under stack pads; the 61 pairs in the channel rows take about 14% of the M5 tracks where they end at the allocator; and the pair at x = 291.228 um starts 0.252 um from the allocator's east edge, with its M4 pads in front of the allocator's M4 pins. The plan counted only the M6 tracks that the stacks take.
     - Shift the pairs so that both allocator edges keep the same clearance, stop the pairs and their rail stacks a stated distance short of every partition pin edge, and check pin access with a detailed route on the new grid before sign-off.
     - Run grid-review (commit 99cb1e4): the pairs moved by 0.282 um and kept 1 um off every partition pin edge by a halo; no signal pin within its layer's spacing of a supply shape, and 35,003 access points for the 8,751 partition pins with none left without one. Measured on the floorplan, the bank rails had already stood 2 um off the pin edges, and the allocator's north and south edges carry no M5 signal pin. No detailed route yet.
   * - CR-14
     - minor
     - The feed model at the die edges: the first VSS bump row and column stand 50 um in, so the south and west edges lie 50 um from a VSS bump, and the one-dimensional derivation gives about 14.8 mV (2.35%) of M9 drop there for the top's edge cells. The bump counts also contradict the stated rule, since VSS bumps at x = 0 and y = 0 overlap the die by 8 um and are left out while those at x = 425 um are admitted.
     - One rule for a bump that overlaps the die, and the edge case derived in the specification.
     - Run grid-review (commit 2bd6f88): a bump feeds wherever its pad overlaps the die, M9 runs to the die's edges, 72 bumps a supply; the estimate reads 2.22% and 2.02%. The sign-off's ir check on a finished top is not yet run.
   * - CR-15
     - minor
     - The M8 phase pinned to the partitions' middles puts strap centres at 0.61 + 2.4k um, so the southmost strap spans -0.09 to 1.31 um and the northmost reaches 368.51 um on a die 368.42 um high: two straps leave the die, or are dropped and leave 2.31 um bands without M8.
     - Straps that would leave the die are narrowed or held inside it, and the edge bands are derived.
     - Run grid-review (commit 99cb1e4): the phase is chosen among those whose 153 straps lie whole on the die, leaving a 2.22 um band at the north edge.
   * - CR-16
     - major
     - The divider's delay chain sized in the tree stage's own session. That session mixes the corners in the divided clock's source latency, so the mean of the ``axi_clk`` registers read 467.8 ps at SS where a session with the slow corner alone read 480.4 ps, and a chain in front of the gate was read 63.3 ps too late at FF (the trial chased -82.3 ps of hold at FF that sign-off does not see). The loop's stop test (12 ps) also did not match the chain's step (22 to 24 ps).
     - The chain stands behind the gate, stops at half its measured step, and is corrected from a session with the slow corner alone (``divider_offset.tcl``). The specification quotes one-corner figures.
     - Tree-stage trial on run top-end-to-end's placement: the corrected chain of 7 buffers leaves ``axi_clk`` 7.6 ps before the ``clk`` registers in the one-corner session (target 10 ps); hold +9.9 ps at SS and +7.9 ps at FF.
   * - CR-17
     - major
     - The ``axi_clk`` budget rows were derived with the bus registers about 166 ps ahead of the core registers. With the chain, the row of 600 ps to the latest register and the 85 ps spread failed in the first trial (638.5 ps and 148 ps, the latter from a far-sink leaf on ``read_word[5]``).
     - Rows re-derived from the ``clk`` rows: the ``axi_clk`` mean 10 ps before the top's ``clk`` mean, the latest register at most 575 ps; the far-sink rule changed (CR-18).
     - Flat timing on the final database (``insertion_delay.py``, ``skew.py``).
   * - CR-18
     - major
     - The far-sink rule chose registers by distance alone and put their new leaf beside them, fed over the same long wire: the new buffers' inputs saw 71.3 and 124.2 ps of slew at SS, and a lockup latch and four reset registers with sharp clocks (24 to 28 ps) were delayed by 31 ps.
     - A far register moves or gets a leaf only if its clock slew at SS exceeds 45 ps; it moves to a leaf within 50 um under the same gate and inversions, and a new leaf stands midway between the net's driver and the registers.
     - Tree-stage trial: 10 far registers with slow clocks, 5 moved to a leaf, 5 on 2 leaf buffers of their own. Clock slew at sign-off on the finished top.
   * - CR-19
     - minor
     - The scan text said ``axi_clk`` follows ``clk`` late by the gate and its tree, which was already false (166 ps early) and is false with the chain (within a few ps either side). The lockup latch still covers a skew of either sign up to half the shift period.
     - Text corrected in the specification's scan section.
     - Sign-off's shift mode on the finished top.
   * - CR-20
     - minor
     - The top's chain in front of the head was sized before the divider's gate joined the head's net, so its mean left out the gate's registers (468.0 ps against a target of 471.4 ps, 486.1 ps once the gate moved).
     - The gate joins the head's net before the chain is sized.
     - Tree-stage trial: the top's registers at 464.1 ps against 472.7 ps with no chain buffer.
   * - CR-21
     - minor
     - In the flow's shift-mode timing the clock gates pass no rising edge (their test enable held at 1 by case analysis), so most registers have no active clock edge there and the hop into the lockup latch is timed only in ``func``. The flow's shift mode therefore proves little; sign-off times shift itself.
     - Not changed in the flow; shift timing is taken from sign-off's ``shift`` mode.
     - Sign-off's shift mode on the finished top.
