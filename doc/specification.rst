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

RTL freeze
----------

The RTL was frozen at commit 0782cb7. The first full pass through every level (runs top-route and alloc-tree) called for one change, which that commit makes: sign-off's crossing check read ``reset/rst_n: stage 1 of 2 (u_reset_control.u_core_sync.gen_copy[0].first_q) must feed one flip-flop of its own clock and nothing else``, because synthesis had merged the equal first stages of the core reset's 14 synchronizer copies into one flop. The first stage now carries a keep, and the top's synthesis has 14 of them. The outlines of the die and of each partition are fixed with the freeze (Floorplan). A later RTL change needs a reason from a report, a review or a failing test, which its commit names. Three have followed: the ingress lanes' slot select in eight copies (d3ab165, flat timing of run second-closure), the bank's checks armed only by a reset of four cycles (a967599, the top's gate simulations) and every check held off while ``scan_en`` is high and until the next reset (1cfe590, run scan-recovery). The last two change simulation checks alone, and the netlists of 1cfe590 are proven equivalent to those before it.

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

The plan first gave ``request`` 500 ps. The first top-level placement showed that ``ingress_valid``, which arrives at 355 ps on the west edge, needs about 140 um of wire to reach the allocator, and ``request`` arrived at 620 ps. The allocator therefore computes every next state of a pop from registers and the read set alone, and ``request`` only opens the clock gate of each sub-bank's head registers and the lane's command registers, which allows it to arrive at 600 ps. The three ports of the loop lie on the allocator's west edge. The egress holding buffers and the arbiter are placed against the allocator's west side, beside the ingress lane control, so that the loop does not cross the allocator. The handles reach the holding buffers from the east edge through a registered path, with 417 ps for about 290 um of repeated wire. The head and tail registers of a holding buffer load in every cycle in which they are free, and their valid flags tell whether they hold a handle, so ``egress_valid`` reaches only the valid flags and the ready register. The head keeps its sub-bank decoded in a register beside the handle, and the valid flag masks it on the way into the read set.

The lanes' write command registers stand at their pins on the west edge. The gates between the loop's inputs and those registers (the lanes' pointer selects, 151 gates) are held during global placement in a box of 10 by 12 um beside the loop's own box, at the write pins, so that the late select stays at the pins and only the head pointers, which have the whole cycle, cross the allocator. Left to the placer, lane 2's select stood beside its group, 140 um east, and the path from ``read_set`` crossed the allocator twice (-38.6 ps at sign-off, run second-closure).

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

Each bank lane's output register (256 bits) sits behind a clock gate that opens when the lane has a valid read, in the cycle after one and in reset. The gate's enable comes from one register a lane, which holds the value that the lane's select and reset registers give in the next cycle, because the gate's clock arrives about 170 ps before the registers' clock, and an enable decoded through the reset register's fan-out missed setup there by 51 ps.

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

``rst_n`` and ``axi_rst_n`` are asynchronous at the pins. Each passes through a two-stage synchronizer and then resets registers synchronously, because the ASAP7 scan flip-flops have no asynchronous reset. ``rst_n`` is synchronized on ``clk`` and ``axi_rst_n`` on ``axi_clk``. The core reset passes through fourteen two-stage synchronizers side by side: one for the top's logic, one for the divider, one for each ingress lane's allocation request, one for each egress lane's holding buffer and one for each lane's handle registers at the west edge. Each of these loads is timed against a late port input and would otherwise wait for the whole reset tree. Where ``rst_n`` changes within the setup window of an edge, two synchronizers can take the change one edge apart. A lane's request copy is then masked by the lane's ready register, which follows the top's copy a cycle later, an egress lane's ready output and a lane's handle outputs move by that edge, and the divider's joint state starts or ends one edge earlier or later than the core logic's reset, which the register block does not see. The divider likewise has its own copy of the register-bus reset's last register. The partitions receive the synchronized core reset as an input and register it once before use, so they leave reset one cycle after the top. The top's ready outputs rise one cycle after the top leaves reset, so no transfer reaches a partition that is still in reset. While both resets are asserted, the divider holds its clock gate open, so that the register block is reset at the core rate even if the register-bus reset came second. The joint state ends when either synchronized reset is released, and the divider then starts from a fixed phase.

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

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``scan_in``, ``scan_out`` bits
     - Chains of
     - Path at the top
   * - 0 to 7
     - ``u_bank0`` to ``u_bank3``, two each
     - through the partition's own ``scan_in`` and ``scan_out``
   * - 8 to 15
     - ``u_alloc``
     - through the partition's own ``scan_in`` and ``scan_out``
   * - 16 to 19
     - the top's own flops
     - stitched at the top

Each block's flops are shared over its chains as evenly as possible, so that the chains of one block differ by at most one flop. The flops are walked in a serpentine over horizontal bands of 10 um, and each chain starts at the flop nearest its ``scan_in`` pin and ends at the one nearest its ``scan_out`` pin, so that the functional path from the last flop to the port stays short. The long hops between them are used only in shift. Because ``SDFHx1`` has one output, a flop's functional net also carries the hop to the next flop's ``SI``. At the top, every hop longer than 20 um therefore starts with a buffer (``BUFx4_ASAP7_75t_L``, named ``scan_hop_*``) at the launching flop.

At the top the ``clk`` flops are walked first and the ``axi_clk`` flops (the register bus's read data and handshake registers, the thresholds, the status clears and the register-bus reset registers) after them, and the walk is cut into chains 16 to 19. The ``axi_clk`` flops therefore close chain 19, which ends on the ``axi_clk`` flop nearest its pin and changes clock exactly once. A lockup latch (``DLLx1_ASAP7_75t_R``, named ``scan_lockup_*``) stands there. It is clocked by the launching ``clk`` flop's clock and is open while that clock is low. In shift the divider's gate is open, so ``axi_clk`` follows ``clk`` through the gate and its delay chain, and its registers clock within a few tens of picoseconds of the ``clk`` registers, on either side. The latch holds the launched bit for the half cycle, which covers a skew of either sign up to half the shift period. The latch is placed at the capturing flop, because in functional timing its output has only the half cycle to the next ``axi_clk`` edge, while its input has a whole cycle for the long hop.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift.sh`` (``make scan-shift``) simulates a level's final netlist in Icarus, the top with the netlists of both partitions. The standard cells are modelled from the functions in the kit's Liberty, the clock gates by a written model, and the macros as empty views. ``clk`` runs at 100 MHz with ``scan_en`` high, and every other input is left unknown, so only a complete chain delivers known bits. At the top the divider's clock gate drives ``axi_clk`` 1 ns late, for the gate and its tree, so that chain 19 shifts correctly only through its lockup latch. Each chain receives its own 31-bit LFSR sequence for twice the expected chain length plus 128 cycles. A level passes when every chain meets these conditions:

* ``scan_out`` repeats the chain's own sequence after some number of cycles, inverted when that number is odd, and holds no unknown bit once the chain has filled.
* That number, the chain's length, is the block's count of scan flops in the netlist divided by its chains, rounded either way.
* The chains of each block together hold every scan flop of the block, for each partition instance at the top too.

The script prints one ``SCAN_SHIFT PASS`` or ``SCAN_SHIFT FAIL`` line a level. ``make scan-shift-fails`` breaks one chain with each case in ``tests/cases`` (in the bank's netlist a scan input left open and a flop fed from ``scan_in[0]``, in the top's the lockup latch replaced by a buffer), and passes only when the script fails on every case. The simulation does not check shift timing, capture or the chains' order.

Floorplan
---------

The outlines are fixed at RTL freeze (commit 0782cb7) from the cell area measured at the floorplan, where the synthesized netlist, its taps and the macros stand in the core. The allocator's take 7,586 um2, so the 56% start needs 13,550 um2 of core, and the allocator is 156 x 90.18 um (326 rows inside its 1.08 um margins, 56.0%). The bank's take 12,575 um2, of which the macros are 11,236, and 55% would need a bank 113.26 um high. The bank's height is set by routing instead. Its logic band carries about 900 nets west and east under the macro row and needs the 37.8 um derived below, and at 120.21 um the bank's global route still overflowed in its second round (runs, bank-route). The bank therefore stays 207.990 x 123.12 um, at 50.5% of its core at the floorplan, and that miss of the 55% start stands as a listed miss of the utilization target.

Three attempts at the 55% outline, 207.990 x 113.4 um with a 27.0 um band, have missed (runs bank-outline-1 to bank-outline-3). At that height the band's crossing cannot fall below about 830 nets whatever the pin order, because the three macros whose pin edges lie east of the 130 um pin zone send 384 write and 384 read bits across its end. One channel of 8 or 9 um in front of each macro, in place of the facing pairs, brings the count down to that bound, and the band's horizontal supply must then rise by about a fifth. Taking the M2 twins off the rails, feeding the band's rails from every fourth strap and holding M4 back by 0.10 cleared the global route with 9 um channels (overflow 0), but left the rails of the channel rows unconnected, and the rails of M1 alone fed every 11.9 um would drop about 1% against the bank's 0.5%. With the twins kept and every second strap, the global route still overflowed after its 50 passes.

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
     - 156 x 90.18 um
     - 14,068 um2 (1,124 macro)
   * - ``corsica_pb``
     - 425.970 x 368.42 um
     - 156,936 um2

In each bank the eight macros stand in one row along the edge away from the center strip, in facing pairs, so that both pin edges of a sub-bank open into one channel. Both macros of a pair are turned over (R180 on the left, MX on the right), so that the clock, address and enable pins at one end of each pin edge face the logic band and the read data pins lie at the far end. The macros block M1 to M4 and their pins lie on M4 along one edge, so the channel's vertical tracks on M3 and M5 carry every net of the pair. A pair has 523 nets: 128 write data and 128 read data bits per macro, and the address, enable, write enable and clock that the two macros share. M3 has 27.8 tracks per um (36 nm pitch) and M5 20.8 (48 nm), so at 75% use a channel needs 523 / (0.75 x 48.6) = 14.3 um, and the channels are 16 um wide. Four pairs of 2 x 16.72 um macros and a 16 um channel take 198 um, and the bank is 207.990 um wide. At that width the M3 tracks lie symmetric in the outline (5,777 pitches of 36 nm plus twice their 9 nm offset), so a mirrored copy keeps every pin on a track. The logic band holds the input and output registers and the read select. At a cut across it under the macros, up to about 900 nets cross, because each macro output runs to its bit's read select and the write data of sub-banks 2 and 3 runs east past the pin zone. M2 and M4 give 43 horizontal tracks per um of band, 32 at the platform's global-route adjustment of 0.25, so the band is 37.8 um high, and 900 nets use 74% of its tracks. The 84 um macro row, the band and 1.32 um above the macros give 123.12 um, a whole number of rows.

The bank's signal pins lie on its strip-facing edge, on the 130 um nearest its outer side, all on M3 tracks (2,138 signal pins, about 16.6 per um, 60% of the tracks). Each pin stands where its net runs in the band: the write data of a sub-bank toward its macro edges, and the four lanes' read data of one bit side by side, the read groups west of sub-bank 1. One AND-OR per bit then gathers the four sub-banks, and each macro output crosses the band once. The bank's clock pin is at the middle of the same edge, also on M3.

The four banks stand in a 2x2 arrangement around a horizontal center strip 122.18 um high, with a plain channel of 9.990 um between the west and east columns, so the die is 2 x 207.990 + 9.990 = 425.970 um wide and 2 x 123.12 + 122.18 = 368.42 um high. A mirrored bank puts the pin at x from its west edge at D - x on the die, so the die's width D must be 18 nm more than a multiple of 36 nm for the pins of the east banks to land on the top's M3 tracks, and every bank's origin is a multiple of 36 nm. The strip holds the 90.18 um allocator with 16 um channel rows above and below it, sized below. The allocator's origin is rounded down to a whole number of the top's 48 nm M4 and M5 track pitches (134.976, 139.104 um), so that its edge pins, which lie on its own tracks, lie on the top's too: from the centered origin, 9 nm off in x and 4 nm in y, the detailed router found no access to 194 of its pins (runs, top-route). The gap between the banks' pin zones is 425.970 - 2 x 130 = 166 um, which takes the 156 um allocator. ``u_bank0`` (northwest) is placed R0, ``u_bank1`` (northeast) MY, ``u_bank2`` (southwest) MX and ``u_bank3`` (southeast) R180, so that every bank faces the strip and no bank pin lies over the allocator.

The strip carries the data from west to east. The west end holds the ingress lane registers, FIFOs and handle registers. The allocator sits at the center, between the banks' pin zones. The egress holding buffers and the arbiter sit against its west side, beside the ingress lane control. The east end holds the read combine, the output registers and the register block. The read data of the two west banks is combined in the strip at their pins before it goes east, and likewise for the east banks, which leaves about 2,300 nets across the allocator's span. The top carries them on M6 over the allocator, in the channel rows beside it and on M6 over the banks, with repeaters in the strip. Each lane's write data run the other way, from its slot mux at the west end to all four banks, the east banks' pins 300 to 410 um away. Electrical repair spaces repeaters for slew alone and had left single stages of 151 and 173 um across the allocator's span (147.7 and 212.1 ps at SS, run budget-views), so the top's placement takes the repair buffers off every net between a lane's mux and an east bank's write data or address pin, and off every net of a bank's write enables, which cross from the allocator through the top's sub-bank decode, and then puts a ``BUFx12f`` at least every 80 um of Manhattan distance on the write data and addresses and every 120 um on the write enables, with the first repeater of a chain at its gate where the chain starts at logic (flow/corsica_pb/repeaters.tcl); where the allocator lies between, the repeaters stand in the channel rows. The span is set by the banks' 100 ps slew limit at their pins: at 120 um (run write-repeaters) a routed hop of 126 um gave 167.6 ps there, nearly all of it in the wire. The repair buffers come off first because the repeaters otherwise split the stages between them, which gave eight stages from a mux to an east bank (run repeater-span). The top's setup repair keeps every buffer (``-skip_buffer_removal``), since it had taken out 136 of the 1,454 repeaters of run write-repeaters and left stages of up to 251 um. The write enables leave the top 153 ps between the allocator's and the banks' budgets, 70 ps of which go to the sub-bank decode, so they take the longer span and fewer stages: at 80 um their paths read -55.0 ps at the global route (run repeater-chains), with the first repeater at the decode -40.6 ps (run first-repeater), and with that and 120 um -32.7 ps; routed, flat timing then holds the east banks' late budgets (+5.2 and +8.7 ps, run enable-span, against -35.0 and -29.2 ps in run repeater-chains). With these, placement leaves one pin over its slew limit instead of 445, and 5,412 repeaters stand in place of 5,291 repair buffers (run repeater-chains). The slot registers that feed the muxes are one size up from the scan swap's ``SDFHx1`` (``SDFHx2``, 4% more area each): as ``SDFHx1`` they took 106 ps from clock to output on those paths, against 55 ps for the select copies beside them. The read combine keeps each pair's word as a net of its own, since synthesis otherwise merges the four banks' bits into one gate beside the output registers.

Beside the allocator the top has about 1,890 west-east tracks after the global router's adjustments: 1,209 of M6 over the allocator (86 um high in run top-read-combine), and about 49 a micron of M2, M4 and M6 in the channel rows. The measured crossing is 2,266 nets at the die's center line (runs, top-read-combine), so channel rows of 7 um left the router to detour the rest over the banks, which cost up to 1 ns at the global route. At about 85% use of the tracks the channel rows need about 30 um together, so each is 16 um high. With them ten rounds of the top's global route leave an overflow of 54 instead of 1,141, and little of the traffic leaves the strip (M7 at 5.6% use). The rows hold the top's repeaters and loop logic and are meant as part of the strip. The channel target script (scripts/targets/channels.py) counts them as plain channels, so it fails on them at 16 um against its 10 um limit. That stays a listed miss until it is settled whether rows that hold logic count as plain channels.

Ingress and handle return lie on the west edge, egress handles and read data on the east edge, and the register bus with its reset and phase on the south edge. The west and east edges each carry about 1,084 pins, on M4 and M6 along the strip and on M6 along the banks. The ``clk`` port is on the south edge at the central channel.

Routing layers: the partitions route on M1 to M5, the top on M1 to M7 with only M6 and M7 over the partitions, and power uses M8 and M9.

The partitions' abstracts carry their obstructions on M1 to M4 only, and the top blocks M5 over the same rectangle with a routing blockage of its own. The global router reads a block's obstruction on its highest layer as a partial blockage of the layer above as well: with M5 in the abstracts, M6 kept 2.26 of its 3.94 million track edges over the die, about 45% of its tracks over the partitions. The detailed router honours the top's blockage as it would the abstract's.

Clock tree
----------

A scripted H-tree (flow/corsica_pb/cts.tcl) carries ``clk`` on M6 and M7 to five taps, the clock pins of the four banks and of the allocator. The root buffer stands in the channel row above the allocator on the die's vertical center line. Its net runs down to the die's center and out along the bar of the H to one node buffer in each bank column, at the middle of the strip, and each node drives the clock pins of its column's two banks, which lie symmetric about it. The allocator's pin, just under the root, hangs on a branch buffer that gets delay cells until its tap is no earlier than the banks'. The root's net is a non-leaf clock net, which the router keeps on M6 and M7. The stage finds every object by query and builds the tree afresh on every run.

The top's own registers and clock gates are clocked by the tool's tree, with the clock gates held in place while it is built, because its cloning of gates fails on this netlist. That tree hangs on one head buffer at the ``clk`` port, and delay buffers in front of the head bring the top's registers up to 10 ps before the partitions' register arrival (tap arrival plus each partition's own mean latency, which its views carry), within the 10 ps below: the top launches the write data that reach the east banks' pins last, and on the routed top of run budget-views its registers clocked 14 ps after the partitions' mean, 6 ps later than the tree stage's estimate. A chain buffer stays only if it brings the mean nearer that target: one buffer with its wire moved the mean by 39 ps, more than the gap it was added for. ``axi_clk`` has its own tree from the divider's clock gate, which hangs on the head buffer's net, since the tool balances the gated branches of ``clk`` and the tree of ``axi_clk`` each on its own. The tool's ``clk`` trees carry its balancing chains and the gate's tree does not, so a delay chain behind the gate brings the mean of the ``axi_clk`` registers to 10 ps before that of the top's ``clk`` registers at SS. Without it the bus registers clocked 166 ps ahead of the core registers (320.3 against 486.3 ps, run top-end-to-end's placement at the tree stage), and the configuration registers' paths into the core's comparators missed hold by 107.4 ps after the stage's repair. The chain stands behind the gate, where it is part of ``axi_clk``'s own tree and each corner times it. A session with both corners mixes the corners in the divided clock's source latency up to the gate, which read a chain in front of the gate 63 ps too late at FF, and reads the mean behind it about 12 ps early at SS. The stage therefore sizes the chain in its own session and corrects it from a session with the slow corner alone. Latencies are read one corner a session for the same reason. The gate joins the head's net before the delay buffers in front of the head are sized, so that the top's mean counts its registers. The tool buffers its tree's wires every 50 um: left to its default, its upper nets to the strip's west end ran up to 100 um between buffers, the clock nets' repair then split them with plain buffers, and lane 0's select copies, which launch the write data into the east banks, clocked 100 ps after the register mean at the tree stage (89 ps with the 50 um spacing, run top-end-to-end's placement). The tool also leaves a few registers on its upper nets, which its own repair then buffers with plain buffers. A register or latch whose clock pin lies more than 50 um from its net's driver and sees more than 45 ps of clock slew at SS is moved to the nearest leaf net with the same clock gate above it (or none) and the same inversions, if that leaf's driver is within 50 um, and otherwise gets a ``BUFx4`` leaf of its own midway between the net's driver and the register. In run eco-reference three such pins, 67 to 80 um from their drivers, took up to 75.5 ps of clock slew at TT against the 60 ps allowed.

The budget counts each level's registers as a mean arrival and two tails about it, because the skew limit spans the hierarchy: the latest register of any level against the earliest of any other. A tree that meets a mean still spreads its registers, and in run eco-estimate the allocator's late tail of about 55 ps, the top's early tail of about 25 ps and the top's 30 ps offset from the partitions alone came to more than the 100 ps limit. Every figure is a derated arrival from the ``clk`` port, read in flat timing on the final databases as the target scripts read them (``scripts/targets/insertion_delay.py`` and ``skew.py``): the insertion delay is the latest register's late arrival, and the skew compares the latest and the earliest register under one derate, for each clock and at both corners. A partition's register mean is its tap arrival plus the partition's own mean latency behind its clock pin, and the partitions' mean is the mean over all their registers. The flow balances the levels on the sign-off helper's mean (``mean_clock_arrival``), which takes each register midway between its early and late arrival and so lies about 20 ps before the late mean at SS (the bank: 247.1 against 266.3 ps in run bank-guard); equal means of that kind give equal late means, and the window above applies to either.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget (SS)
     - Value
   * - ``clk`` port to the taps
     - 255 ps, the taps within 20 ps of each other
   * - tap to a partition's register mean
     - 270 ps, the allocator within 10 ps of the bank
   * - each partition's register mean
     - 515 to 535 ps, all five within that window
   * - a partition's late tail (latest register less its mean)
     - at most 40 ps
   * - a partition's early tail (its mean less its earliest register)
     - at most 25 ps
   * - the top's register mean against the partitions' mean
     - within 10 ps
   * - the top's early and late tails
     - at most 25 ps and 40 ps
   * - latest register (insertion delay)
     - 535 + 40 = 575 ps, against 595 ps
   * - flop skew across the hierarchy
     - 575 less (515 - 25) = 85 ps, against 100 ps
   * - ``axi_clk``: its register mean against the top's ``clk`` register mean
     - 10 ps before
   * - ``axi_clk``: port to its latest register, through the divider's gate, its chain and its own tree
     - 535 + 10 - 10 + 40 = 575 ps, against 714 ps
   * - ``axi_clk``: skew among its own registers
     - at most 85 ps

The budget leaves 20 ps of insertion delay and 15 ps of skew in hand. The taps arrive at about 253 ps at SS (run full-trim, tree stage), of which the feeder's 216 um of wire up to the root takes most. Repeaters on that wire would bring the taps earlier, but the tool's tree of the top's own registers reaches them no sooner than about 463 ps from the port (run full-trim), so earlier partitions would open the skew between the levels instead of closing it. The allocator's branch is delayed on its register mean (tap plus latency), not on its tap alone, once its latency is within the window. Equal means in the two partitions also cut the hold demand at their boundary, where the allocator's mean latency of 305 to 317 ps put its registers 35 to 60 ps after the banks' (255 to 271 ps).

At FF the taps, which are mostly wire, and the top's tree, which is mostly cells, move against each other, so the same limits are read there in flat timing with no budget line of their own. In run eco-estimate the skew read 102.9 ps at FF and 135.8 ps at SS for ``clk``, and 103.8 ps at SS for ``axi_clk``. The partitions' port budgets count from each partition's own register mean, so a difference between the means within the window is taken from the top's share of a path between two partitions; hold at those boundaries is judged in flat timing at FF.

Inside the bank, the macro clock pins are clocked about 60 ps ahead of the registers that drive them, so that the 50 ps hold of the macro inputs is met without delay cells and hold buffers stay under 10% of the cell area. Those paths keep over 500 ps of setup slack.

The macro branch is mostly wire, and the register tree mostly cells, so the lead holds at the slow corner (54 to 75 ps) but turns into a lag of about 31 ps at the fast corner on the extracted routes. The 262 delay cells that this costs on the macros' write data are added by the ECO stage, which repairs slews, setup and hold on each level's extracted routed database and routes it again before the final stage.

In the allocator 9,208 of the 9,565 registers stand behind one of 500 clock gates. The tool's tree hangs two buffer levels under every gate, which put the gated registers about 60 ps behind their gates and the mean register latency at 317 ps at SS on the extracted routes, against the 250 ps of the budget above. The allocator's tree stage therefore rebuilds the level under the gates (flow/common/cts.tcl, with ``gate_leaf_size`` set). A gate whose registers number at most 16 within 20 um, width and height added, drives them itself and is sized by their count (``ICGx2``, ``ICGx3`` or ``ICGx5``). A larger or wider set is split into leaves of that size, each under a buffer of its own, and its gate is moved one level up the tree, so that both kinds reach their registers at about the same time. The 357 free registers are split into leaves in the same way, and each leaf buffer hangs on the nearest leaf net of the tree beside the gates. The gates of the allocation loop (each sub-bank's head gate and each lane's command gate) keep ``ICGx5_ASAP7_75t_SL`` and are never moved up a level, because their enables arrive late in the cycle. A loop gate whose registers need more than one leaf drives the first leaf itself, and each further leaf gets a copy of the gate on the same clock, enable and test enable, so that no leaf buffer stands between a loop gate and its registers. A gate or leaf whose registers come 10 ps or more before the mean gets a buffer in front of it. On the routed database of run alloc-closure2 the allocator's mean register latency is 267.6 ps at SS and 156.2 ps at FF. The latest registers are the allocated bits of group 0 member 0 (338.6 ps at SS, 50.1 ps after the mean of the late arrivals).

Partition port budgets
----------------------

A path between the top and a partition has 889 ps less 27 ps of setup uncertainty, and each side gets a share of it, counted from the mean clock arrival at the partition's registers. An input budget is the latest arrival at the partition's pin; an output budget is the external delay, so the partition must bring the output to its pin within the rest of the period less the uncertainty. The top holds the long wires, with repeaters in the strip, so it gets the larger share wherever the partition's own path allows.

The bank's inputs do not all end in a plain register. The write data and address go through the bank's port buffers and the hold buffers of its tree, and the write and read enables open the sub-banks' clock gates, whose enable is checked at the gate, ahead of the registers. Each input group therefore has its own budget: the latest arrival that leaves the group's slowest path inside the bank 10 ps of setup slack at the slow corner, rounded down to a whole percent. The bank's paths were measured on the bank's sign-off views of run freeze-signoff, timed with every input at 40% of the period:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Bank inputs
     - Slack at 40%
     - Needed inside
     - Budget in
     - Left inside
   * - ``write_data``
     - 237.1 ps
     - 268.9 ps
     - 65% (578 ps)
     - 284 ps
   * - ``write_address``
     - 267.9 ps
     - 238.1 ps
     - 65% (578 ps)
     - 284 ps
   * - ``write_enable``
     - 118.6 ps
     - 387.4 ps
     - 52% (462 ps)
     - 400 ps
   * - ``read_enable``
     - 169.4 ps
     - 336.6 ps
     - 57% (507 ps)
     - 355 ps
   * - ``read_subbank``
     - 271.1 ps
     - 234.9 ps
     - 65% (578 ps)
     - 284 ps
   * - ``read_address``
     - 257.0 ps
     - 249.0 ps
     - 65% (578 ps)
     - 284 ps
   * - ``rst_n``
     - 205.8 ps
     - 300.2 ps
     - 62% (551 ps)
     - 311 ps
   * - ``scan_in``, ``scan_en``
     - 
     - 
     - 40% (356 ps)
     - 506 ps

"Needed inside" is 862 ps less 356 ps less the slack. ``write_address`` and the read commands could take up to 69%, 69% and 67%; they are held to 65% with the write data. The bank's outputs, ``read_valid`` and ``read_data``, keep an external delay of 75% (667 ps), which leaves the bank 195 ps: its slowest output keeps 2.0 ps of it. constraints/corsica_bank.sdc gives every input 40%, and constraints/corsica_bank_budgets.sdc, read after it at every stage of the flow and at sign-off, sets the later budgets above, so that the bank is built to the budgets by which it is judged. A larger budget leaves less time inside the bank, so a share that moves means a new bank run.

The write commands show why a single share did not fit. Each lane's slot select picks one of three slot registers through an AND-OR mux (ingress lane) whose output runs to all four banks, the east banks' pins about 300 um from the lane. With one select register, its fanout to 256 mux inputs took 137 ps through four buffers, and the write data reached the west banks' pins 506 to 531 ps and the east banks' 681 to 719 ps after their registers' mean (flat timing, run second-closure), against the 356 ps of a 40% share. The select is therefore held in eight copies a lane, one for each 32-bit slice, and the top must bring the write data to every bank by 578 ps.

The allocator's registered ports keep 40% in and 75% out (506 and 195 ps inside). Its write commands reach the banks' ``write_enable`` through the top's sub-bank decode, so that path is shared by three budgets: the allocator's 195 ps, the top's decode and wire, and the bank's 400 ps behind its pin. The loop's three ports have their own budgets:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Allocator ports
     - External delay
     - Time left inside
   * - registered inputs (``free_*``, ``rst_n``)
     - 356 ps in (40%)
     - 506 ps
   * - registered outputs (``write_*``, ``free_count``, ``free_error``)
     - 667 ps out (75%)
     - 195 ps
   * - ``read_set``
     - 300 ps in
     - loop, see above
   * - ``request``
     - 600 ps in
     - loop, see above
   * - ``available``
     - 359 ps out (leaves by 530 ps)
     - loop, see above

These budgets must hold in all four bank placements, because the bank has one abstract and the four copies see different wire lengths at the top. ``scripts/targets/port_budgets.py`` reads them from each partition's sign-off configuration and judges every copy in flat timing.

The top's flow times the partition pins against the same budgets. The timing view that the partition's database gives (``write_timing_model``) times the top against the partition's own paths, and those leave more than the budget: at ``write_data[339]`` the bank's view let the data arrive 64.7 ps after the bank's clock pin, where the 65% budget ends 84.4 ps before it, so a top that met the view missed the budget at the east banks by up to 140.8 ps (run budget-closure). The flow therefore reads budget views (flow/corsica_pb/budget_views.py), written from each view and the partition's sign-off configuration. With P the period, L the view's mean register arrival behind the clock pin (0 with the ideal clocks of placement) and U the setup and hold uncertainty:

* an input with budget [earliest, latest] gets a setup arc of P - L - latest - U(setup) and a hold arc of L + earliest - U(hold), so that the top's checks, which add the top's uncertainty, end where the budget ends;
* an output with external delays [min, max] leaves its clock pin at L + P - max - U(setup) in the view read for setup (``read_liberty -max``) and at L + U(hold) - min in the view read for hold (``-min``), the partition's own load dependence kept;
* scan ports, the clock pin and the allocator's combinational loop arcs keep the view's own figures.

The top's sign-off reads the partitions' own final views, and the budgets are judged in flat timing as above.

Power grid and IR drop
----------------------

The partitions carry M1 rails and M5 straps, with their supply pins on the M5 straps (0.12 um wide, 2.976 um apart for each net, running the partition's full height). The top carries M8 and M9 straps over the whole die, joins each partition's M5 pins to M8 through via stacks, and feeds its own standard cells from M5 strap pairs in the strip and the channel through stacked vias to the M1 and M2 rails (flow/corsica_pb/pdn.tcl).

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Layer
     - Width and pitch
     - Use
   * - M1, M2
     - 0.018 um, 0.54 um each net
     - rails of the top's rows
   * - M5
     - 162 pairs of 0.12 um (0.072 um apart) on 2.58 um, the first strap centred at x = 5.190 um
     - the strip's and the channel's own straps, VSS then VDD
   * - M8
     - 1.4 um, 4.8 um each net
     - horizontal, VSS and VDD alternate 2.4 um apart, 153 straps whole on the die, phase set by the partitions' middles
   * - M9
     - 3.0 um, 8 um each net
     - vertical, from x = 2 um (VSS) and 6 um (VDD), from the south to the north edge
   * - M5 to M8
     - 5 cut rows on a partition pin, 3 on a strip pair
     - one stack on every crossing of M8 with an M5 strap or pin of its net
   * - M8 to M9
     - full arrays, 0.114 um cut pitch
     - every crossing

The block is fed from the chip's grid above it, modelled as feed points on the M9 straps: each rail on a 50 um grid, the VDD and VSS grids offset by 25 um, each point spread over the straps under a 16 um pad. From the die's lower left corner the VDD bumps stand at 25 um plus multiples of 50 um in x and y, the VSS bumps at multiples of 50 um. Every bump whose pad overlaps the die feeds the block, through the part of its pad that lies over the die. Each rail then has 72 bumps, 56 of them whole. The partial ones stand on the edges: the VSS bumps at x = 0 and y = 0, whose pads reach 8 um onto the die, and the VDD bumps at x = 425 um and y = 375 um, which reach 8.97 um and 1.42 um onto it. scripts/power_sources.py writes the points from the final database into the top's sign-off configuration, so they follow the straps and the outline, including a die of another height.

The static IR limit of 3% per rail is shared as 2.5% for the top and 0.5% for each partition, because the drops add along the path from the bump to a partition's cells. For IR analysis each ``fakeram_256x128`` draws 4 mW and each ``fakeregfile_128x64`` 2 mW (estimates), which gives 136 mW of macro power and about 1.1 W/mm2 over the die.

Currents and resistances
~~~~~~~~~~~~~~~~~~~~~~~~

The grid is sized for the power of the finished top's sign-off (run eco-estimate), at 0.63 V:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Load
     - Power
     - Current each rail
     - Supply pins each net
     - Current a pin
   * - ``corsica_bank`` (each of four)
     - 65.0 mW
     - 103.2 mA
     - 70
     - 1.47 mA
   * - ``corsica_alloc``
     - 39.3 mW
     - 62.4 mA
     - 53
     - 1.18 mA
   * - the top's own cells
     - 51.3 mW
     - 81.4 mA
     - 
     - 
   * - the block
     - 350.6 mW
     - 556 mA
     - 
     - 

Each rail has 56 whole bumps, so a whole bump carries at most 9.9 mA. The sign-off takes the kit's resistances: the per-length values of the platform's RC script at each layer's minimum width, which give the sheet resistances below, and the per-cut resistance of each via layer. A stack from M5 to M8 has one column of cuts on a 0.12 um strap, so its resistance is 28.2 ohm divided by its rows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Layer
     - Resistance
     - As drawn
   * - M1, M2
     - 1.268, 0.832 ohm/sq
     - rails: 70.4 and 46.2 ohm/um
   * - M5
     - 0.463 ohm/sq
     - a partition pin: 3.86 ohm/um
   * - M8, M9
     - 0.401 ohm/sq
     - M8 strap 0.286 ohm/um, M9 strap 0.134 ohm/um
   * - V2 to V4
     - 17.2, 17.2, 11.8 ohm a cut
     - 
   * - V5 to V7
     - 11.8, 8.2, 8.2 ohm a cut
     - stack of 5 rows 5.6 ohm, of 3 rows 9.4 ohm
   * - V8
     - 6.3 ohm a cut
     - 

Derivation
~~~~~~~~~~

The sign-off lumps a partition's current at the middle of each of its M5 supply pins, all joined in one node, and the current runs along the pins to the nearest stacks of its net. That path sets the worst drop. With the M8 straps of a net on a pitch p and the nearest stack at a distance a from the middle, a pin drops its current times (3.86 a + R) in parallel with (3.86 (p - a) + R), R being the stack's resistance. On the first grid (M8 0.6 um wide on 9.6 um, stacks of about 3.9 ohm) the middle of ``u_bank3`` stood 3 um from its nearest VDD stack, which gives 10.0 ohm and 14.8 mV (2.35%) from a bank's pins alone. The M8 straps are therefore twice as dense, and pdn.tcl shifts them so that the VDD and the VSS strap nearest each partition's middle lie as close to it as the 4.8 um pitch allows: within 1.54 um for all five partitions, among the phases whose first and last straps lie whole on the die (153 straps, the first centred at 0.7 um). With 5 cut rows (5.6 ohm) that is 7.1 ohm and 10.4 mV (1.65%) at a bank, and 8.3 mV at the allocator. The stack cannot take more rows without taking more M6 tracks (below), and at the 0.08 um cut pitch pdngen fits one column of cuts on a 0.12 um pin.

The rest of the drop lies in M9 and M8 between the feed points and the stacks. Each bump feeds the two or three M9 straps of its net under its pad, and each of these carries up to a quarter of the bump's current each way, over up to 25 um. At 3.0 um (0.134 ohm/um) that drops about 4 mV (0.66%) at a VSS bump, against about 8 mV on the first grid's 1.6 um straps. M8 spreads the current across to the straps between the pads: 1.4 um straps every 4.8 um give 1.37 ohm/sq across the die, against 6.4 ohm/sq for the first grid's 0.6 um straps every 9.6 um. M8 and M9 straps of 1 um and more need 1 um of space, so 1.4 um is the widest M8 at a 2.4 um spacing of the nets, and 3.0 um the widest M9 at 4 um.

At the die's edges a strap runs on past the last row or column of feeding bumps to its end. With a load j per micron of strap and the layer's resistance r per micron, such an end a um beyond the last bump drops j r a\ :sup:`2` / 2, the same as the middle between two bumps 2a apart. Between two bumps a is 25 um. The south and west edges carry VSS bumps and lie 25 um from a VDD row or column, the north edge lies 18.42 um beyond the last whole VSS row and under the edge of the VDD pads at y = 375 um, and the east edge lies 0.97 um beyond the VDD column at x = 425 um and 25.97 um beyond the VSS column at x = 400 um. No edge therefore drops more than (25.97 / 25)\ :sup:`2` = 1.08 times the drop between two bumps, at the east edge along M8. Along M9, which runs from south to north, no edge drops more than the 4 mV between two bumps. Without the bumps on the south and west edges the VSS straps would run 50 um from the last bump to those edges and drop four times as much, about 16.6 mV (2.6%).

The top's own cells draw 81 mA, about 1.5 uA/um2 over the strip, and most of it in the repeater chains and port buffers. A rail joins a strap through 3, 2 and 2 cuts on V2 to V4 (20.2 ohm), so a cluster of large buffers between two pairs drops in those stacks and along the rails (27.9 ohm/um, M1 and M2 together). The pairs stand on 2.58 um, close to the partitions' 2.976 um, which halves both the rail length and the current that each stack carries against the first grid's 5.4 um. The first pair starts 5.13 um in from the west edge and the last ends 5.15 um from the east edge, clear of the edge pins' stack pads. The allocator's west and east edges lie in the middle of the gap between two pairs, 0.534 um from either, and the channel keeps enough slots for its south pins 0.1 um clear of a pair. The strip's stacks keep 3 cut rows, since their current is small.

Clearance at the partitions' pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks' signal pins lie on M3 on their strip-facing edges, and the allocator's on M4 on its west and east edges, with its clock pin on M5 on its north edge. The router reaches them from the strip, so the top's supply keeps a band in front of every pin edge free. The rows stop 1 um short of every partition (floorplan), and pdngen keeps the top's M1 to M5 out of the same 1 um on every partition edge with signal pins. In front of the banks' pins the first rail and its stacks stand 2.01 um from the north banks' edge and 2.14 um from the south banks', where the rows end, and the pairs end at their last M8 crossing, 1.50 um and 1.68 um from the edge. The pairs beside the allocator run parallel to its pin edges at 0.534 um and carry no stack within 2.5 um of a pin there, so every allocator pin keeps its M4 track and the 11 M5 tracks of the gap. No signal pin of the top or of a partition lies within 0.17 um of a supply shape on its own layer.

Tracks under the stacks
~~~~~~~~~~~~~~~~~~~~~~~

A stack's M6 pad is as high as its cut array, (rows - 1) x 0.08 + 0.032 um, and M6 may be at most 640 nm wide across its direction (M6.W.2), so the arrays are held to a number of rows instead of filling the wide M8 straps. Since the stacks of one M8 strap stand on every partition pin of its net, each strap row blocks the M6 tracks under its pads across the partition. Over the allocator that takes 262 of the 1,409 M6 tracks with 5 rows on 4.8 um (floorplan database of run grid-review), against 188 with the first grid's 7 rows on 9.6 um, so the tracks left for the nets across the allocator's span go from 1,221 to 1,147. Seven rows would take 360 and three 172. In the channel rows beside the allocator the strip's own 3-row stacks take 30 of each row's 250 M6 tracks, as many as on the first grid.

Measured drop
~~~~~~~~~~~~~

The grid has not yet been through the top's sign-off. Its figures are estimates with OpenROAD's ``analyze_power_grid``, with the kit's resistances, the feed points of scripts/power_sources.py and the sign-off's instance power (runs grid-placement and grid-review): on the grid's own placed top, and on the finished top of run eco-estimate with its grid rebuilt by pdn.tcl. The same estimate repeats the sign-off's 4.24% and 3.73% on the signed-off database of the first grid.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - First grid, sign-off (run eco-estimate)
     - This grid on eco-estimate's finished top
     - This grid on its placed top (run grid-review)
   * - VDD
     - 4.24% at ``u_bank3``, top cells 2.52%
     - 2.22% at ``u_bank0``, top cells 1.34%
     - 2.22% at ``u_bank0``, top cells 1.48%
   * - VSS
     - 3.73% at ``u_bank0``, top cells 2.77%
     - 2.02% at ``u_bank3``, top cells 1.33%
     - 2.02% at ``u_bank3``, top cells 1.39%

The target script adds the top's worst rail to each partition's own figure, 0.15% (bank) and 0.36% (allocator), so on these figures it would read 2.58% against the 3% limit.

Targets outside the sign-off
----------------------------

The sign-off command judges each level on its own. The targets below either span the hierarchy or are not among its checks, so the project's scripts under scripts/targets/ measure them. The limits stand in scripts/targets/targets.toml, except the port budgets, which are read from each partition's sign-off configuration. Every script prints one line a figure, ``TARGET name value limit PASS`` or ``FAIL``, and exits with an error on a miss and when a database, report or figure it needs is missing. ``make targets`` runs them all on the final databases, and ``make targets-fails`` shows each one failing on its bad input under tests/cases/.

.. list-table::
   :header-rows: 1
   :widths: 26 22 28 24

   * - Target
     - Limit
     - Measured on
     - Script
   * - SLVT share of cells
     - 32%, each level
     - final database (``6_final``)
     - ``slvt.py``
   * - hold buffer area
     - below 10% of the cell area, each level
     - final database
     - ``hold_buffers.py``
   * - starting utilization
     - 55% (bank), 56% (allocator), within 5% of the target
     - floorplan database (``2_floorplan``)
     - ``utilization.py``
   * - plain channel width
     - 10 um
     - the top's floorplan database
     - ``channels.py``
   * - tap arrival spread
     - 20 ps at SS and FF
     - the top's clock tree database (``4_cts``)
     - ``tap_spread.tcl``
   * - insertion delay
     - 595 ps (``clk``), 714 ps (``axi_clk``)
     - flat timing
     - ``insertion_delay.py``
   * - flop skew across the hierarchy
     - 100 ps
     - flat timing
     - ``skew.py``
   * - port budgets in every placement
     - each partition's sign-off budgets
     - flat timing
     - ``port_budgets.py``
   * - static IR drop, top and partition added
     - 3% per rail
     - the sign-off ir reports of every level
     - ``ir_drop.py``

Cells are counted as the sign-off counts cell area, without macros, fill, taps and decaps. An SLVT cell is one of the ``_SL`` library, and a share within the limit at every level keeps the whole design within it. The hold buffers are the cells that ``repair_timing -hold`` inserts in the clock tree stage, which it names ``holdN``.

The starting utilization is the area of cells, taps and macros over the core on the floorplan database, before placement adds buffers. It holds when it lies within 5% of the target, that is 52.25% to 57.75% for the bank and 53.2% to 58.8% for the allocator. A 5% miss is about 6 um of the bank's height or 4 um of the allocator's, the step at which the outline is worth redrawing. Growth during placement is held to the flow's maximum by the floorplan check in CI. The top has no utilization target, because its die follows from the partitions' outlines and the channels.

A channel is the free space between two facing partition edges, or a partition edge and the die edge, over their common span, with no other partition in it. The strip beside the allocator holds the top's logic and is not a plain channel. On the 425.970 x 368.42 um die the channels are the 10 um column channel and the 16 um channel rows above and below the allocator, which hold the top's logic but which the script counts as channels, and every bank abuts the die edge.

The tap spread is taken from the rising ``clk`` arrival at the five partition clock pins, with the tree propagated, the 5% derates applied and placement parasitics, in one session a corner. Late arrivals are compared with late ones and early with early, so the common path of the tree does not count against the spread.

Flat timing (scripts/flat_timing.tcl, ``make flat-timing``) reads the partitions' and the top's netlists into sta, links the hierarchy and reads the top's SPEF and each copy's SPEF under its instance path, one set a corner. It times the ``func`` mode at SS and FF under the top's constraints, with the 10% derate on the typical-only macros that the partitions' own constraints set. It reports the worst setup and hold slack at each corner and hold on every path from one partition into another, and writes the flop clock arrivals and the partition pin times that the three flat targets read. The final inputs are each level's netlist and extracted SPEF from its sign-off run (build/signoff/NAME/layout/final.v and parasitics/SS.spef and FF.spef). Until every level is routed, ``make flat-timing-estimated`` writes each level's netlist and placement-estimated SPEF from its placed database instead, and its figures are estimates.

The insertion delay is the latest clock arrival at a flip-flop anywhere in the hierarchy, from the ``clk`` port, at either corner. The flop skew is the latest less the earliest flop arrival of one clock, at one corner and under one derate. Macro clock pins and clock gates are not flip-flops.

A port budget counts from the mean clock arrival at the registers of that copy, which the flat run measures midway between the early and late arrival, as the constraints' reference pin does. It is the copy's clock pin arrival plus its own insertion delay. An input's late arrival must not exceed the budget's maximum and its early arrival must not fall below the minimum. At an output, the top's setup required time must leave the partition the period less the output budget and the setup uncertainty, and its hold required time must not exceed the hold uncertainty less the minimum budget. The late input arrival is taken at the loads inside the partition, the early one at the driver outside, and output times at the driver inside, so that the port's own wire always falls on the stricter side. The bank's four copies are judged apart. The scan ports that each partition's sign-off configuration lists as inserted (``scan_in`` and ``scan_out``) are set aside and named in the output: they carry data only in ``shift``, at its 10 ns period, while the flat run times ``func`` alone, where their paths run through the scan flops' ``SI`` pins with ``scan_en`` held low. Their shift-mode timing is judged by each level's sign-off.

The IR figure adds the top's drop on each rail to each partition's, as the sign-off ir check reports them for the worst cell of each level, so it is an upper bound.

Verification
------------

The reference model (model/corsica_model.py) follows the interface specification at the ports. The self-checking testbench ``corsica_pb_tb`` tests the partitions where they stand, through the top. Its workload run keeps four writes and four reads going every cycle and prints ``FIGURE write_cells_per_cycle`` and ``FIGURE read_cells_per_cycle``. The other runs cover random traffic with conflicts and back pressure, the overflow FIFO, each finding of the design review, the resets and the register block. The design-review table (doc/design_review.rst) names the run that covers each finding.
