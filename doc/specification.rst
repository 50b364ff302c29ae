Corsica-PB specification
========================

Corsica-PB is the cell buffer of one output-queued switch port group. Four ingress lanes each write one 256-bit cell per cycle, and four egress lanes each read one cell per cycle by its 12-bit handle, at 1.125 GHz (889 ps) in ASAP7. The buffer holds 4,096 cells (128 KB) in 16 single-port sub-banks. The switch carries 24 copies, so the area of every unit is weighed against its use.

The ports, registers, latencies and reset rules are given in the interface specification (doc/interface.rst). This page gives the structure behind them: the units and their pipeline, the memories, the floorplan, the clocks and the power grid, with the sizes and margins derived.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Module
     - Instances
     - Contents
   * - ``corsica_pb``
     - top
     - Ingress lane registers and overflow FIFOs, handle registers, egress holding buffers and arbiter, read combine and output registers, register block, clock divider, reset synchronizers
   * - ``corsica_bank``
     - ``u_bank0`` to ``u_bank3``
     - Four sub-banks of two ``fakeram_256x128`` each, write and read command registers, read select per egress lane
   * - ``corsica_alloc``
     - ``u_alloc``
     - Allocation decision, prefetch and gather buffers, fresh-pointer counters, allocated-pointer bitmap, four ``fakeregfile_128x64`` free-list macros, free counts

The bank and the allocator are hardened partitions. The top places four copies of the bank and one allocator and routes between them. Every bank port is registered inside the bank. The allocator registers every port but the three of the allocation loop (``request``, ``read_set`` and ``available``).

Sub-banks and lane groups
-------------------------

The size parameter is ``SUBBANKS``, the number of sub-banks in one bank partition, set in ``corsica_pkg``. Sub-bank ``s = SUBBANKS*b + j`` is sub-bank ``j`` of bank ``b``, and the handle is ``{s[3:0], address[7:0]}``. Ingress lane ``i`` owns the sub-banks with ``s mod 4 = i``, which puts one sub-bank of each lane in every bank at ``SUBBANKS = 4`` and spreads each lane over all partitions at 3. The top routes each lane's data to the write ports of the sub-banks it owns, so the bank module is the same at both values. A value of 5 is excluded, because 20 sub-banks need a 13-bit handle and 160-word free lists.

``SUBBANKS`` is 4. The statement of work asks for 16 sub-banks of 256 cells, 128 KB in all, and only 4 gives that capacity. The first synthesis at 4 gave about 57,000 unique cells, close to the planned 54,000, so the smaller value is not needed to meet the area plan. The RTL still elaborates and runs at 3 (the project script ``scripts/run_subbanks3.sh``).

Size
----

The first synthesis at ``SUBBANKS`` = 4, before scan and placement:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Plan
   * - ``corsica_bank`` (each)
     - 6,972
     - 2,149
     - 1,048
     - 20,000 cells
   * - ``corsica_alloc``
     - 36,754
     - 9,533
     - 5,699
     - 19,000 cells
   * - ``corsica_pb`` (own logic)
     - about 13,600
     - about 5,200
     - 2,317
     - 15,000 cells

The allocator is twice its estimate, because its 4,096 bitmap flops and 4,096 prefetch and gather flops each need set, clear and select logic. The bank is a third of its estimate, since it holds little beyond its port registers and the read select. With four banks the whole design has about 78,000 cells at synthesis.

Write path
----------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cycle
     - Where
     - Action
   * - A
     - top, allocator
     - Port handshake. The lane's requester is its oldest waiting cell, or else the cell at the port. The allocator finds each lane's candidate from registered state and the read set of the cycle, and commits it when the lane has a requester. The cell at the port is written into a slot of the lane's three-slot ring (the port register and two FIFO entries), chosen by registers.
   * - A+1
     - top to bank
     - The granted cell, read from its slot, and the allocator's registered write command cross into the bank's input registers. The handle is loaded into the top's handle register, and the allocated bit is set.
   * - A+2
     - bank
     - The two macros of the sub-bank write. ``handle_valid`` and ``handle_id`` are on the port.

Only lane ``i`` writes the sub-banks of its group, so no bank needs a write multiplexer. ``ingress_valid`` arrives 355 ps into the cycle. It only gates the commit and the ring's write pointer, and never selects a 256-bit multiplexer in its own cycle. ``ingress_ready`` is registered and is high when fewer than two accepted cells wait, which is the two-entry overflow FIFO of the plan. The three slots are needed because a cell that was granted in its acceptance cycle is still read from its slot in the next cycle.

Read path
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cycle
     - Where
     - Action
   * - R0
     - top
     - Port handshake into the lane's two-entry holding buffer
   * - R1
     - top
     - Arbitration over the four head handles. The winners form the 16-bit read set, which the allocator uses in the same cycle. Read commands and freed handles are registered.
   * - R2
     - top to bank, allocator
     - Read commands cross into the bank's input registers. Freed handles cross into the allocator and are sorted by sub-bank.
   * - R3
     - bank, allocator
     - The macros of the sub-bank sample the address. The allocator looks up and clears the allocated bit.
   * - R4
     - bank
     - Macro data (clock to output 218 ps at the typical corner) is selected per egress lane into the bank's output registers.
   * - R5
     - top
     - The four banks' outputs for each lane are combined (OR, since an unselected lane is zero) into the top's output registers.
   * - R6
     - port
     - ``read_valid`` and ``read_data`` on the port

Reads and writes decided in one cycle reach the macros in one cycle (A+2 and R3 both follow the decision by two edges), so the read set excludes every conflict at the single port. A freed pointer reaches the gather buffer at the end of R3 and a prefetch buffer no earlier than R4, so it is written again only after its old data has been read. The read latency equals the limit of six cycles and leaves no spare stage, so a stage added for timing must be removed elsewhere on the path.

Allocator and free lists
------------------------

Free-list macro ``k`` holds lane group ``k``. Each of its four sub-banks owns 32 words of eight 8-bit pointers, a circular queue of 32 words in 128. Each sub-bank also has a prefetch buffer of two words, refilled one word at a time from the macro's read port, and a gather buffer of two words that collects freed pointers. Full gather words take the macro's write port in a fixed rotating order.

After reset no macro content is trusted. A fresh-pointer counter per sub-bank hands out the words 0 to 31 (pointers 0 to 255) in order before the macro queue is first read, so the lists need no initialization walk. When a sub-bank has no fresh words left and its macro queue is empty, gather words, full or partial, move straight into a free prefetch word, so that no pointer is left in a partial word.

The sizes follow from the rates. A lane allocates at most one pointer per cycle from its group, and the group's read port supplies a word of eight each cycle, so two prefetch words cover the refill delay of at most four cycles of read-port rotation and one of macro latency. Four egress lanes can free into the four sub-banks of one group in every cycle. Their gather words can then fill at the same edge, and the single write port takes four cycles to drain them, during which each sub-bank receives up to four more frees. The second gather word holds these, so no free is dropped.

An allocated bit per pointer (16 x 256 bits) is set in A+1 and cleared by the free. A read whose pointer is not allocated frees nothing and counts as a bad free. The bitmap catches handles that were never returned, handles held across a core reset whose pointer has not been allocated again, and a handle read twice before its pointer is allocated again. It cannot catch a stale handle whose pointer has been allocated to a new cell, so the interface specification makes a core reset void every handle.

The allocator keeps a 9-bit free count per sub-bank and reports the 11-bit sum of each lane group to the register block.

Allocation loop
---------------

The allocation loop runs from the egress head registers through arbitration and the read set, eligibility, rotation and the pointer select, and back to the ingress lane's commit. Its budget at the slow corner, after 27 ps of uncertainty and 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Signal at the allocator's pins
     - Time in the cycle
     - Path
   * - ``read_set`` arrives
     - 300 ps
     - Head registers, sub-bank compare, lower-lane mask, one-hot OR
   * - ``available`` leaves
     - 530 ps
     - AND with the flop-held ready flags, four-way rotating priority, OR
   * - ``request`` arrives
     - 600 ps
     - ``ingress_valid`` (355 ps at the west edge), about 140 um of wire, and the registered FIFO state
   * - commit ends
     - about 730 ps
     - Grant, pointer select and pop enable into the allocator's registers

The plan first gave ``request`` 500 ps. The first top-level placement showed that ``ingress_valid``, which arrives at 355 ps on the west edge, needs about 140 um of wire to reach the allocator, and ``request`` arrived at 620 ps. The allocator therefore computes every next state of a pop from registers and the read set alone, and ``request`` only opens the clock gate of each sub-bank's head registers and the lane's command registers, which allows it to arrive at 600 ps. The three ports of the loop lie on the allocator's west edge. The egress holding buffers and the arbiter are placed against the allocator's west side, beside the ingress lane control, so that the loop does not cross the allocator. The handles reach the holding buffers from the east edge through a registered path, with 417 ps for about 290 um of repeated wire. Only the clock-gate enables and the valid flags of a holding buffer depend on ``egress_valid``. The head's sub-bank is decoded from the head register into the read set in R1, which costs the loop two gates and takes five gates off the port path.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 32 (8 per bank)
     - 16.72 x 84.0
     - Cell storage, two per sub-bank (low and high 128 bits), single port
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - Free lists, one per lane group, one read and one write port

Both macros are used through the wrappers ``corsica_cell_ram`` and ``corsica_free_list_ram``. The kit gives them a typical-corner view only, so every timing figure that involves a macro is an estimate, and the sign-off applies a 10% derate to them. The ``fakeram_256x128`` inputs need 50 ps of hold at every corner.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk``
     - port ``clk``
     - 889 ps
     - everything but the register block
   * - ``axi_clk``
     - generated on the output of the divider's clock gate
     - 1,778 ps
     - register block and AXI port registers

The divider is a toggle register that enables a clock gate on ``clk``, so ``axi_clk`` is free of glitches and synchronous to ``clk``. ``axi_clk_phase`` is driven by its own copy of the toggle register, so that the clock gate and the pin can be placed apart. During the joint reset it is forced high by the same two reset registers that open the gate. Counters and status are on ``clk`` and the configuration registers on ``axi_clk``, and the paths between them are timed as the synchronous paths they are. No clock is asynchronous to another.

``rst_n`` and ``axi_rst_n`` are asynchronous at the pins. Each passes through a two-stage synchronizer and then resets registers synchronously, because the ASAP7 scan flip-flops have no asynchronous reset. ``rst_n`` is synchronized on ``clk`` and ``axi_rst_n`` on ``axi_clk``. The second stage of the core synchronizer is built as six equal registers that all sample the first stage: one for the top's logic, one for the divider and one for each ingress lane's allocation request, which would otherwise be timed through the whole reset tree. Each copy samples a settled first stage, as one register would, so the copies agree in every cycle. The divider likewise has its own copy of the register-bus reset's last register. The partitions receive the synchronized core reset as an input and register it once before use, so they leave reset one cycle after the top. The top's ready outputs rise one cycle after the top leaves reset, so no transfer reaches a partition that is still in reset. While both resets are asserted, the divider holds its clock gate open, so that the register block is reset at the core rate even if the register-bus reset came second. The joint state ends when either synchronized reset is released, and the divider then starts from a fixed phase.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 889 ps, ``axi_clk`` 1,778 ps
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` 10 ns (100 MHz)
     - ``scan_en`` = 1, every clock gate open, so ``axi_clk`` follows ``clk``

Scan
----

Every flip-flop is a scan flip-flop (``SDFHx1`` and its sizes), swapped in after synthesis and stitched by location after global placement. The chains are balanced in length over all levels. Each bank has two chains, the allocator eight and the top four, 20 in all at the top's ports. ``SDFHx1`` has only an inverting output, so every chain inverts at each stage. No chain ends on the first stage of a synchronizer. The top's chains that pass both ``clk`` and ``axi_clk`` registers get a lockup latch at each change of clock.

Floorplan
---------

The outlines below follow from the first placement, at a utilization of about 55% for the bank and 56% for the allocator. The allocator's cell area came to 5,700 um2 at synthesis, so it needs about 13,400 um2, which does not fit the 140 x 64 um of the first plan. The outlines are fixed at RTL freeze from the measured cell area.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Block
     - Outline
     - Area
   * - ``corsica_bank``
     - 207.990 x 123.12 um
     - 25,608 um2 (11,236 macro)
   * - ``corsica_alloc``
     - 156 x 86 um
     - 13,416 um2 (1,124 macro)
   * - ``corsica_pb``
     - 425.970 x 346.24 um
     - 147,488 um2

In each bank the eight macros stand in one row along the edge away from the center strip, in facing pairs, so that both pin edges of a sub-bank open into one channel. Both macros of a pair are turned over (R180 on the left, MX on the right), so that the clock, address and enable pins at one end of each pin edge face the logic band and the read data pins lie at the far end. The macros block M1 to M4 and their pins lie on M4 along one edge, so the channel's vertical tracks on M3 and M5 carry every net of the pair. A pair has 523 nets: 128 write data and 128 read data bits per macro, and the address, enable, write enable and clock that the two macros share. M3 has 27.8 tracks per um (36 nm pitch) and M5 20.8 (48 nm), so at 75% use a channel needs 523 / (0.75 x 48.6) = 14.3 um, and the channels are 16 um wide. Four pairs of 2 x 16.72 um macros and a 16 um channel take 198 um, and the bank is 207.990 um wide. At that width the M3 tracks lie symmetric in the outline (5,777 pitches of 36 nm plus twice their 9 nm offset), so a mirrored copy keeps every pin on a track. The logic band holds the input and output registers and the read select. At a cut across it under the macros, up to about 900 nets cross, because each macro output runs to its bit's read select and the write data of sub-banks 2 and 3 runs east past the pin zone. M2 and M4 give 43 horizontal tracks per um of band, 32 at the platform's global-route adjustment of 0.25, so the band is 37.8 um high, and 900 nets use 74% of its tracks. The 84 um macro row, the band and 1.32 um above the macros give 123.12 um, a whole number of rows.

The bank's signal pins lie on its strip-facing edge, on the 130 um nearest its outer side, all on M3 tracks (2,138 signal pins, about 16.6 per um, 60% of the tracks). Each pin stands where its net runs in the band: the write data of a sub-bank toward its macro edges, and the four lanes' read data of one bit side by side, the read groups west of sub-bank 1. One AND-OR per bit then gathers the four sub-banks, and each macro output crosses the band once. The bank's clock pin is at the middle of the same edge, also on M3.

The four banks stand in a 2x2 arrangement around a horizontal center strip 100 um high, with a plain channel of 9.990 um between the west and east columns, so the die is 2 x 207.990 + 9.990 = 425.970 um wide and 2 x 123.12 + 100 = 346.24 um high. A mirrored bank puts the pin at x from its west edge at D - x on the die, so the die's width D must be 18 nm more than a multiple of 36 nm for the pins of the east banks to land on the top's M3 tracks, and every bank's origin is a multiple of 36 nm. The strip holds the 86 um allocator with 7 um channel rows above and below it. The gap between the banks' pin zones is 425.970 - 2 x 130 = 166 um, which takes the 156 um allocator. ``u_bank0`` (northwest) is placed R0, ``u_bank1`` (northeast) MY, ``u_bank2`` (southwest) MX and ``u_bank3`` (southeast) R180, so that every bank faces the strip and no bank pin lies over the allocator.

The strip carries the data from west to east. The west end holds the ingress lane registers, FIFOs and handle registers. The allocator sits at the center, between the banks' pin zones. The egress holding buffers and the arbiter sit against its west side, beside the ingress lane control. The east end holds the read combine, the output registers and the register block. The read data of the two west banks is combined in the strip at their pins before it goes east, and likewise for the east banks, which leaves about 2,300 nets across the allocator's span. The top carries them on M6 over the allocator, in the channel rows beside it and on M6 over the banks, with repeaters in the strip.

Ingress and handle return lie on the west edge, egress handles and read data on the east edge, and the register bus with its reset and phase on the south edge. The west and east edges each carry about 1,084 pins, on M4 and M6 along the strip and on M6 along the banks. The ``clk`` port is on the south edge at the central channel.

Routing layers: the partitions route on M1 to M5, the top on M1 to M7 with only M6 and M7 over the partitions, and power uses M8 and M9.

Clock tree
----------

A scripted H-tree carries ``clk`` on M6 and M7 from a root at the die center to five taps, the clock pins of the four banks and of the allocator. The root buffer stands in the channel row above the allocator on the die's vertical center line. The bar of the H runs west and east on M6 to the banks' column centers, and M7 stubs reach the four bank clock pins, which are symmetric about the center. The allocator branch is matched in delay so that the five tap arrivals lie within 20 ps under OCV. The top's own registers are clocked by a conventional tree from the root, balanced to the partitions' register arrival. ``axi_clk`` has its own tree from the divider's clock gate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget
     - Value
   * - ``clk`` port to the taps
     - 150 ps
   * - tap to partition registers
     - 250 ps, equal in both partitions
   * - top registers against partition registers
     - within 30 ps
   * - insertion delay
     - below 595 ps (``clk``), 714 ps (``axi_clk``)
   * - flop skew across the hierarchy
     - below 100 ps
   * - tap arrival spread
     - at most 20 ps

Inside the bank, the macro clock pins are clocked about 60 ps ahead of the registers that drive them, so that the 50 ps hold of the macro inputs is met without delay cells and hold buffers stay under 10% of the cell area. Those paths keep over 500 ps of setup slack.

Partition port budgets
----------------------

Every path between the top and a partition starts and ends at a register, except the allocation loop. A registered path across the boundary has 889 ps less 27 ps of uncertainty. The top holds the long wires, with repeaters in the strip, so it gets the larger share. An input of a partition may arrive 40% of the period (356 ps) after the mean clock arrival at its registers, which leaves the partition 506 ps from its pin to a register. An output must leave within 25% of the period, so the top has 667 ps from the partition's pin to its own register or the other partition's pin. The loop's three ports have their own budgets:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Partition ports
     - External delay
     - Time left inside
   * - bank and allocator registered inputs
     - 356 ps in (40%)
     - 506 ps
   * - bank and allocator registered outputs
     - 667 ps out (75%)
     - 195 ps
   * - allocator ``read_set``
     - 300 ps in
     - loop, see above
   * - allocator ``request``
     - 600 ps in
     - loop, see above
   * - allocator ``available``
     - 359 ps out (leaves by 530 ps)
     - loop, see above

These budgets must hold in all four bank placements, because the bank has one abstract and the four copies see different wire lengths at the top.

Power grid and IR drop
----------------------

The partitions carry M1 rails and M5 straps, with their supply pins on the M5 straps. The top carries M8 and M9 straps, which join each partition's M5 pins through via stacks, and its own standard cells through stacked vias to the rails. The block is fed from the chip's grid above it, modelled as feed points on the M9 straps: each rail on a 50 um grid, the VDD and VSS grids offset by 25 um, each point spread over the straps under a 16 um pad.

The static IR limit of 3% per rail is shared as 2% for the top and 1% for each partition, because the drops add along the path from the bump to a partition's cells. For IR analysis each ``fakeram_256x128`` draws 4 mW and each ``fakeregfile_128x64`` 2 mW (estimates), which gives 136 mW of macro power and about 1.1 W/mm2 over the die.

Verification
------------

The reference model (model/corsica_model.py) follows the interface specification at the ports. The self-checking testbench ``corsica_pb_tb`` tests the partitions where they stand, through the top. Its workload run keeps four writes and four reads going every cycle and prints ``FIGURE write_cells_per_cycle`` and ``FIGURE read_cells_per_cycle``. The other runs cover random traffic with conflicts and back pressure, the overflow FIFO, each finding of the design review, the resets and the register block. The design-review table (doc/design_review.rst) names the run that covers each finding.
