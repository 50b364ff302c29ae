Top clock tree: H-tree to the five taps
=======================================

The top's clock tree stage (flow/corsica_pb/cts.tcl) was run on the placement of top-placement-closed (commit df5a1fd), with views of the partitions' built trees (their 4_cts databases of this session's runs, one corner a session, with each partition's mean register arrival written beside the views: bank 280.9 ps SS and 173.9 ps FF, allocator 269.3 ps SS). Four runs of 4 threads led to the stage of commit 755bcc1, whose figures are given first. The top was then placed again with its own scan chains stitched and every reset copy behind a synchronizer of its own (commit ba2939e), and the stage was run twice more on that placement.

The stage disconnects the five partition clock pins, lets the tool build the tree of the top's own registers and clock gates, and then builds the H-tree: a root buffer in the channel row above the allocator on the die's vertical center line, one node buffer in each bank column at the strip's middle driving that column's two bank pins, and a branch buffer for the allocator's pin, which gets delay cells until its tap meets the banks'. The root's net is routed on M6 and M7 (``set_routing_layers -clock``, which binds non-leaf clock nets). The top's trees hang on one head buffer at the ``clk`` port, with delay buffers in front until the top's registers meet the partitions' registers.

Failed runs
-----------

* The tree builder crashed in its clock-gate cloning, after ``CTS-0011``: ``cts::TritonCTS::findLongEdges`` under ``cloneClockGaters``, a segmentation fault. It crashed the same way without sink clustering and with every gate moved to the centroid of its sinks first. The cloning leaves fixed gates alone, so the gates are held FIRM while the tree is built.
* A placement blockage over the central channel under the strip, meant to keep the bus registers out of it, made global placement put cells into the blocked rows. Legalization moved them up to 176 um, ``repair_design`` inserted 10,794 buffers in 4,813 nets and setup fell to -1,333 ps at placement. The blockage was dropped. A placement region for the register block made the placer diverge (``GPL-0307``).
* With the divider's gate on the tool's tree, the gate's clock pin arrived at 667 ps and the bus registers at about 1,096 ps, 560 ps after the core registers, because the tool balances the gated branches of ``clk`` and the tree of ``axi_clk`` each on its own:

  ::

    -652.3 u_reset_control.divider_bus_reset_n_q$_DFF_P_ -> axi_clk_phase
    -880.9 u_register_block.counter_value[143]$_SDFF_PN0_ -> s_axi_rdata[15]$_DFF_P_   (hold, FF)

  The gate is now taken onto the head buffer's net, with room for delay buffers in front of it.
* The flow-only multicycle on ``scan_en`` (ten core cycles) named no capturing clock, so its hold multiplier counted core cycles against ``axi_clk`` registers. Hold repair then built a chain of 40 ``HB4xp67`` cells on ``scan_en``. The multicycle now names each capturing clock.

Result
------

The stage's own report reads both corners in one session. Its taps and ``clk`` registers agree with the figures below, but the divided clock's registers read 641.9 ps at SS and 431.6 ps at FF there, and hold +10.7 ps and +10.3 ps. The figures below were read from the written database in one session a corner, with the slow or the fast libraries and views alone, as sign-off reads them.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Limit
   * - tap arrival, banks and allocator (late)
     - 269.8 to 270.5 ps, 276.4 ps
     - 175.2 to 175.9 ps, 161.1 ps
     - port to taps 150 ps (plan)
   * - tap arrival spread (late, early)
     - 6.6 ps, 5.1 ps
     - 14.8 ps, 13.4 ps
     - 20 ps
   * - mean ``clk`` register arrival, top
     - 523.7 ps
     - 295.5 ps
     -
   * - mean ``axi_clk`` register arrival
     - 680.9 ps
     - 387.3 ps
     - insertion 714 ps
   * - mean partition register arrival (tap plus own latency)
     - 550.0 ps
     - 349.5 ps
     - insertion 595 ps
   * - worst setup
     - -77.6 ps
     - +87.6 ps
     - 0
   * - worst hold
     - -8.5 ps
     - +3.0 ps
     - 0
   * - hold buffers
     - 1,465 (145.9 um2, 3.4% of cell area)
     -
     - 10%

The tap spread target script reads the database the same way, one corner a session:

::

  spread fast late 14.8 ps (u_alloc/clk 161.1, u_bank0/clk 175.6, u_bank1/clk 175.5, u_bank2/clk 175.9, u_bank3/clk 175.2)
  TARGET corsica_pb.tap_spread_ps 14.80 20.00 PASS

The stage's hold repair therefore worked on wrong latencies of ``axi_clk`` and must move to a session a corner.

The worst setup paths run from the allocator's registered write commands to the banks (``u_alloc -> u_bank3``, -77.6 ps, and ``u_bank1``), from the ingress slot registers to ``u_bank1`` (-67.2 ps) and from the counters to ``s_axi_rdata`` (-71.1 ps). The ``axi_clk`` registers stay 157 ps behind the core registers at SS with the gate at the head, so the divider's delay chain has nothing to add. Its tree is slow because the bus registers and their gates are spread from the strip's east end down the central channel toward the bus pins.

The taps arrive 120 ps later than the plan's 150 ps. The port's net runs about 216 um from the south edge to the root unbuffered, and the root's input sees the port 97 ps after the pin at SS, against 60 ps at the head buffer beside the pin. These figures rest on estimated parasitics (placement), on the partitions' views from their clock-tree databases, and on the SRAMs' typical views. Not run: global route on this tree, flat timing on it, the tree on the partitions' routed views.

Second placement, with the top's scan chains
--------------------------------------------

With the scan chains stitched (four chains of 1,305 flops, one lockup latch, 42 hop buffers) the top placed at -9.3 ps. The stage's two-corner session then read the ``axi_clk`` registers 222 ps ahead of the core registers, and its delay loop put 12 buffers ahead of the divider's gate. Read one corner a session that overshot (setup -178.3 ps SS, 5,206 hold buffers, 11.2% of cell area), so the loop was taken out (commit after ba2939e). Without it, read one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Limit
   * - tap arrival spread
     - 6.6 ps
     - 13.4 ps
     - 20 ps
   * - mean ``clk`` register arrival, top
     - 631.7 ps
     - 349.5 ps
     - insertion 595 ps
   * - mean ``axi_clk`` register arrival
     - 448.1 ps
     - 247.7 ps
     - insertion 714 ps
   * - mean partition register arrival
     - 549.8 ps
     - 325.6 ps
     - insertion 595 ps
   * - worst setup
     - -179.1 ps
     - -10.8 ps
     - 0
   * - worst hold
     - -20.2 ps
     - -2.6 ps
     - 0
   * - hold buffers
     - 4,266 (432.7 um2, 9.3% of cell area)
     -
     - 10%

The top's own tree came out 108 ps deeper than on the first placement: the tool balances its gated branches with chains of delay buffers (``delaybuf_86_clk`` to ``delaybuf_92_clk`` ahead of the ingress slot registers). The top's registers now clock 82 ps after the partitions', and the worst paths run from the ingress slot registers into ``u_bank3`` (-179.1 ps). The top's mean register arrival also breaks the 595 ps insertion limit. The next run must build the top's gated branches shallower, with the gates driven from a level of their own, before the chain in front of the top's tree can balance it down to the partitions.

Flat timing on these trees
--------------------------

``make flat-timing-estimated STAGE_corsica_pb=4_cts`` read the three levels' clock-tree databases of this second placement (each level's netlist and placement-estimated parasitics, 907 drivers left unannotated) in one sta session with a scene a corner:

::

  slow: setup worst -429.4 ps, tns -60922.0 ps; hold worst -47.3 ps, tns -3517.7 ps
  fast: setup worst -22.0 ps, tns -49.7 ps; hold worst -79.3 ps, tns -30406.5 ps
  TARGET clk.insertion_delay_ps 857.21 595.00 FAIL
  TARGET axi_clk.insertion_delay_ps 538.86 714.00 PASS
  TARGET flop_skew_ps 216.73 100.00 FAIL
  TARGET u_alloc.port_budget_margin_ps -287.12 0.00 FAIL
  TARGET u_bank0.port_budget_margin_ps -371.51 0.00 FAIL
  TARGET u_bank3.port_budget_margin_ps -368.16 0.00 FAIL

The latest ``clk`` register is the read combine's ``read_valid_q[2]`` at 857 ps, and the bank inputs miss their 40% budget by about 370 ps in all four copies, the worst on ``write_data``: the top's registers clock 82 ps after the partitions' and the write data then crosses the strip. The same run on the placed databases, whose clocks have no tree at any level, gives figures tens of nanoseconds off and says nothing about the budgets. The partitions' budgets are therefore not yet shown to hold in the four bank placements.
