Integration of Corsica-PB
=========================

Corsica-PB (``corsica_pb``) is a hard block of 425.970 x 368.42 um in ASAP7, clocked at 1.125 GHz (889 ps). It contains four copies of the bank partition ``corsica_bank`` and one allocator partition ``corsica_alloc``, and it is placed 24 times on the switch. This page gives what the chip must provide and respect at the block's boundary. The function of the ports is specified in the interface specification (doc/interface.rst), and the structure behind them in the specification (doc/specification.rst). Figures read from a database name the run that built it. The block is not signed off, and its open items are listed in the sign-off summary (doc/signoff_summary.rst).

Hand-off views
--------------

``make handoff`` writes every view from the final database of each level into ``build/handoff/LEVEL/``. None of them is kept in the repository. The chip needs the views of ``corsica_pb`` alone, and the partitions' views serve its timing models and a hierarchical check.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``LEVEL.gds``
     - The final layout, with the partitions' layouts merged at the top. The macros' cells are empty, since the kit gives them no layout.
   * - ``LEVEL.lef``
     - Abstract: signal pins, supply pins on the highest straps of each supply, and an obstruction over the whole outline on every layer that the level uses
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Gate-level netlist without fill, tap and edge cells, and the same with supply connections. The top's netlist instantiates ``corsica_bank`` and ``corsica_alloc``, which the partitions' own netlists or models complete.
   * - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``
     - Timing model at each corner, written in one session a corner, from the constraints without the clock port's driving cell and with ``scan_en`` free, so that both the functional and the scan arcs are present. Every input carries a 320 ps transition limit.
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - Parasitics of the final routes. The kit's extraction rules hold one process corner, so both files carry the same extraction.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, as sign-off reads them, written back by the timer after the clock tree and the parasitics were read. They need no script of the project.
   * - ``pins.tsv``
     - Every pin group with its edge, layers and span, read from the final database
   * - ``read_back_MODE.log``
     - The read-back of each mode's constraints, below

The budgets in the project's constraints count from the mean clock arrival at the block's registers, which a procedure of the sign-off command's SDC file (at_mean_arrival) resolves to the register clock pin nearest that mean. The written constraints carry that pin as the reference pin of every input and output delay, so they hold only on this netlist with propagated clocks.

Each mode's constraints are read back in a fresh ``sta`` session with the hand-off netlist, parasitics and models alone. The read-back fails on any warning while it reads the constraints or the parasitics (an object that the netlist lacks), on a loaded driver without parasitics, and on any endpoint that ``check_setup`` leaves unconstrained, except one that a ``set_max_delay`` bounds (the two resets' first synchronizer stages). ``make handoff-fails`` shows it failing on a port that does not exist, an output without its delay and a missing view.

The kit's clock gate views need one edit for ``shift`` mode. Their Liberty makes the falling arc from ``CLK`` to ``GCLK`` conditional on ``ENA`` or ``SE``, and with ``scan_en`` held by case analysis the timer then derives no clock through a gate: in the bank 4,168 endpoints had no clock. The read-back therefore reads the kit's sequential libraries with that condition removed, which ``make handoff`` writes to ``build/handoff/kit/``. A chip that times the block's netlist in ``shift`` mode must do the same.

Pins
----

The block's signal pins lie on three edges, 0.5 um deep, on every fourth routing track of their layer along the west and east edges and the register bus, and on every third M5 track in the channel. The north edge has none. Positions are along the edge, from the die's south-west corner, read from the final database of run eco-estimate (``pins.tsv``). Lane ``i`` occupies bits ``256i+255:256i`` of a data bus and ``12i+11:12i`` of a handle bus.

.. list-table:: West edge (x = 0)
   :header-rows: 1
   :widths: 34 12 18 36

   * - Pins
     - Layers
     - y (um)
     - Order
   * - ``ingress_valid``, ``ingress_ready``, ``handle_valid``, ``handle_id``
     - M4, M6
     - 180.97 to 187.41
     - by lane, lane 0 to the north; in each lane ``ingress_valid``, ``ingress_ready``, ``handle_valid``, then ``handle_id`` from its highest bit
   * - ``ingress_data[255:0]``
     - M4, M6
     - 214.96 to 244.14
     - highest bit to the north
   * - ``ingress_data[511:256]``
     - M4, M6
     - 180.24 to 214.80
     - highest bit to the north, around the control pins
   * - ``ingress_data[767:512]``
     - M4, M6
     - 152.17 to 180.20
     - highest bit to the north
   * - ``ingress_data[1023:768]``
     - M4, M6
     - 124.14 to 152.08
     - highest bit to the north

.. list-table:: East edge (x = 425.970)
   :header-rows: 1
   :widths: 34 12 18 36

   * - Pins
     - Layers
     - y (um)
     - Order
   * - ``egress_valid``, ``egress_ready``, ``egress_handle``
     - M4, M6
     - 181.16 to 187.15
     - by lane, lane 0 to the north; in each lane ``egress_valid``, ``egress_ready``, then ``egress_handle`` from its highest bit
   * - ``read_valid``, ``read_data[255:0]``
     - M4, M6
     - 214.80 to 244.14
     - ``read_valid[0]`` to the north, then the data from its highest bit
   * - ``read_valid``, ``read_data[511:256]``
     - M4, M6
     - 180.50 to 214.76
     - as lane 0, around the control pins
   * - ``read_valid``, ``read_data[767:512]``
     - M4, M6
     - 152.34 to 180.40
     - as lane 0
   * - ``read_valid``, ``read_data[1023:768]``
     - M4, M6
     - 124.14 to 152.17
     - as lane 0

.. list-table:: South edge (y = 0)
   :header-rows: 1
   :widths: 34 12 18 36

   * - Pins
     - Layers
     - x (um)
     - Order
   * - ``rst_n``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - M5
     - 209.44 to 216.35
     - in that order from the west, each bus from bit 0, in the channel between the west and east banks
   * - ``clk``
     - M7
     - 213.01
     - on the channel's center line
   * - ``s_axi_*``, ``axi_rst_n``, ``axi_clk_phase``
     - M7
     - 360.21 to 387.60
     - ``s_axi_*`` by name (``araddr`` first, ``wvalid`` last), each bus from bit 0, then ``axi_rst_n`` and ``axi_clk_phase``

The west and east pins lie between y = 124.1 and 244.2 um, beside the block's center strip, where the top's own logic meets them. ``read_valid`` stands on M4 alone. The chip's wiring of each lane should arrive in the same order along the edge, so that it does not cross in front of the block.

Clocks
------

``clk`` is the only clock that the chip provides. It enters on M7 on the south edge at the channel's center line and drives an H-tree on M6 and M7 to the five partitions and a conventional tree for the top's own registers. The block divides it by two inside for its register bus (``axi_clk``, 1,778 ps), with a clock gate that passes one high phase of ``clk`` in two cycles, so the divided clock is never an input.

The register-bus master is clocked by ``clk`` and uses ``axi_clk_phase`` to find the edges of ``axi_clk``. It samples and changes every ``s_axi_*`` signal at the rising edges of ``clk`` that end a cycle in which ``axi_clk_phase`` is high, and holds them through the two core cycles between. ``axi_clk_phase`` is a register output on ``clk`` with the 355 ps budget of the other core outputs, and the ``s_axi_*`` ports are timed against ``axi_clk`` with 890 ps each way. The phase runs in every state except the joint reset, in which it is high in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Where read
   * - ``clk`` period
     - 889 ps, 10 ns in ``shift``
     - constraints/corsica_pb.sdc
   * - uncertainty
     - 27 ps setup, 8 ps hold
     - constraints/corsica_pb.sdc
   * - on-chip variation
     - 5% early and late, cells and nets
     - constraints/corsica_pb.sdc
   * - mean ``clk`` arrival at the top's registers
     - 503.8 ps SS, 376.8 ps TT, 305.0 ps FF
     - sign-off of run eco-estimate
   * - mean ``axi_clk`` arrival at the register block
     - 343.4 ps SS, 256.9 ps TT, 208.7 ps FF
     - sign-off of run eco-estimate
   * - port register skew, ``clk``
     - 46.3 ps at SS (limit 44.5 ps, a listed miss)
     - sign-off of run eco-estimate
   * - latest ``clk`` register in the hierarchy
     - 615.1 ps at SS (limit 595 ps, a listed miss)
     - flat timing of run eco-estimate

Boundary timing
---------------

Every port is registered in the block, and every budget counts from the mean arrival of its clock at the block's registers, not from the ``clk`` pin. The written constraints hold that arrival as a reference pin. A chip that times against the timing model sees it inside the model's arcs instead.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Latest input (ps)
     - Output delay (ps)
     - Clock
   * - ``ingress_valid``, ``ingress_data``
     - 355
     -
     - ``clk``
   * - ``ingress_ready``
     -
     - 355
     - ``clk``
   * - ``handle_valid``, ``handle_id``
     -
     - 400
     - ``clk``
   * - ``egress_valid``, ``egress_handle``
     - 445
     -
     - ``clk``
   * - ``egress_ready``, ``read_valid``, ``read_data``, ``axi_clk_phase``
     -
     - 355
     - ``clk``
   * - ``s_axi_*`` inputs and outputs
     - 890
     - 890
     - ``axi_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 355.6 (40%)
     - 355.6 (40%)
     - ``clk``; 4 ns each way in ``shift``

The timing models carry the block's own paths, which leave more room than the budgets at most ports: at SS the model lets ``ingress_valid[0]`` arrive up to 73 ps after the next ``clk`` edge at the pin and asks it to hold for 326 ps after an edge, where its budget ends at 858.8 ps after the launching edge (355 ps after the mean arrival of 503.8 ps) and asks it to hold until 503.8 ps. The chip must meet the budgets, which the block's sign-off judges.

For hold, every input has a minimum delay of zero from the mean arrival: the chip must not change an input before the mean arrival of the capturing clock at the block's registers after the clock edge at the ``clk`` pin, 503.8 ps at SS and 305.0 ps at FF for ``clk`` (343.4 and 208.7 ps for ``axi_clk``). The block's own hold checks cover the spread of its port registers about that mean (46.3 ps at most at SS, against the 44.5 ps that its sign-off allows), so the chip needs to give only the zero minimum. Every output likewise has a minimum delay of zero, so the chip's capturing register must need no hold time beyond the block's mean arrival. The block's port registers are clocked between 305.0 ps (the mean at FF) and 550.1 ps (the latest port register at SS) after the edge at the ``clk`` pin, which is the window that the chip's clock plan must align its own registers to. The top's sign-off misses hold by up to 11.6 ps at SS on a few of the register block's ``s_axi_*`` input paths (run eco-estimate), so those inputs need that much more from the chip until the block is repaired.

``rst_n`` and ``axi_rst_n`` are asynchronous and enter two-stage synchronizers. Their wire to the first stage is bounded to 889 ps, with no hold requirement.

Resets
------

Both resets are active low. After power-up both must be asserted together for at least 8 ``clk`` cycles, which also sets the phase of the clock divider. A pulse shorter than the minimum length may be missed.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - The data path, allocator, free lists, counters and status are cleared, and every handle returned before the reset is void. The register bus keeps working.
   * - ``axi_rst_n`` alone
     - 8 ``clk`` cycles
     - The register block's thresholds and pending transfers are cleared. The data path and counters carry on.
   * - both
     - 8 ``clk`` cycles, overlapping
     - Both of the above. While both are asserted, ``axi_clk`` has an edge at every ``clk`` edge and ``axi_clk_phase`` is high.

``ingress_ready``, ``egress_ready``, ``handle_valid`` and ``read_valid`` are low from the second ``clk`` edge at which ``rst_n`` is sampled low, and the ready outputs rise at the third edge at which it is sampled high, which ends the core reset. A transfer can complete in the first cycle in which a ready output is high again. The AXI ready and valid outputs are low from the third ``axi_clk`` edge at which ``axi_rst_n`` is sampled low until the third edge at which it is sampled high, or until the divider runs again after a joint reset, whichever is later. The exact cycle rules are in the interface specification (Clocks and resets).

A core reset leaves the cell memory as it is and hands out pointers from address 0 again, so a handle held across it can name a new cell, and the block cannot tell it from a valid one. The queue manager and the egress schedulers must therefore discard every handle that they hold when ``rst_n`` is asserted, before the first cell is offered after the reset.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. Its grid ends in straps on M8 and M9, and the chip joins it on the M9 straps from above.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Layer
     - Straps
   * - M9
     - vertical, 3.0 um wide, each supply on an 8 um pitch, the first VSS strap centred at x = 2 um and the first VDD strap at x = 6 um, each running from the south edge to the north edge. The abstract's supply pins are these straps, and the hand-off LEF gives their number.
   * - M8
     - horizontal, 1.4 um wide, each supply on a 4.8 um pitch, the two alternating 2.4 um apart
   * - M5
     - the top's pairs of 0.12 um straps in the strip and the channel on a 2.58 um pitch, and each partition's supply pins, joined to M8 by via stacks
   * - M1, M2
     - the rails of the top's own cells

The IR figures assume the chip's bumps on a 50 um grid measured from the block's lower left corner, VDD at (25 + 50i, 25 + 50j) um and VSS at (50i, 50j) um, each spreading its current over the M9 straps under a 16 um pad. Every bump whose pad overlaps the die feeds through the part that lies over it, 72 bumps for each supply (56 of them whole), which ``scripts/power_sources.py`` writes into the top's sign-off configuration as 493 feed points for VDD and 570 for VSS on the grid of commit 99cb1e4. The figures of the finished tops so far (runs eco-estimate and eco-reference) were taken on the earlier grid with 476 and 448 points. A chip that places the block at another phase of its bump grid must write its own points and run the top's IR check again.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Level
     - Power (mW)
     - Current per rail (mA)
     - Worst static drop
   * - ``corsica_pb``, the whole block
     - 350.6
     - 556
     - 4.24% VDD, 3.73% VSS
   * - ``corsica_bank``, each copy
     - 65.0
     - 103
     - 0.14% VDD, 0.15% VSS
   * - ``corsica_alloc``
     - 39.3
     - 62
     - 0.36% VDD, 0.27% VSS

Power is sign-off's, on the workload run at SS, with 4 mW per ``fakeram_256x128`` and 2 mW per ``fakeregfile_128x64`` assumed, and the current is that power over 0.63 V, so all are estimates. The top's figures are those of run eco-estimate, the bank's of budget-closure and the allocator's of second-closure. The 3% drop per rail is shared as 2.5% for the top and 0.5% for each partition, and the top misses its share (a listed miss).

Routing over the block
----------------------

The block routes its signals on M2 to M7 and its clock on M4 to M7, and uses M8 and M9 for power alone. Inside the block the partitions route on M1 to M5 and the top crosses them on M6 and M7 only. The abstract obstructs M1 to M9 over the whole outline, so the chip routes no signal over the block, and reaches the supplies only on the M9 straps.

Scan
----

``scan_en`` high selects shift at 100 MHz, with every clock gate open, so ``axi_clk`` follows ``clk``. The tester drives and samples every port with 40% of the 10 ns period each way. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and each flip-flop inverts the data once.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Through
     - Length (flip-flops)
   * - 0 to 7
     - ``u_bank0`` to ``u_bank3``, two each
     - 1,077 and 1,076 (2,153 flip-flops a bank)
   * - 8 to 15
     - ``u_alloc``
     - 1,195 or 1,196 (9,565 flip-flops)
   * - 16 to 19
     - the top's own flip-flops
     - 1,330 or 1,331 (5,321 flip-flops)

The lengths follow from the flip-flop counts in the hand-off netlists, since the chains of one block differ by at most one flip-flop. ``make scan-shift`` last shifted every chain on the top of run second-closure, not on that of run eco-estimate. Chain 19 passes from the ``clk`` flip-flops to the ``axi_clk`` ones once, through the lockup latch ``scan_lockup_19_0`` (``DLLx1_ASAP7_75t_R``), which is open while its ``clk`` is low. In functional operation ``scan_en`` must be low.

Partition port budgets
----------------------

Each partition's ports carry budgets that every copy must meet where the top places it. They are tabulated, with the margin of each port group in each of the four bank placements, in the partition budget tables (doc/budgets.rst).
