Scan recovery simulation
========================

The RTL was simulated through scan shift and back with every assertion enabled (``make scan-recovery``, commit a81c149, Verilator 5.046 with ``--assert --timing``). Before the checks were held off in shift, the allocator's sub-bank invariants stopped the simulation 32 cycles after ``scan_en`` rose, because every clock gate opens in shift and the prefetch slots, gather words and counters load every cycle:

.. code-block:: text

   %Error: corsica_alloc_subbank.sv:484: Assertion failed in ...g_group[1].u_group.g_member[3].u_subbank.one_word_source

Every module with checks now clears its reset-seen flag while ``scan_en`` is high and gates its checks by ``scan_en``, so the checks are off in shift and until the next reset (commit 1cfe590).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - RTL of 1cfe590, ``SUBBANKS`` = 4
     - PASS: 9,611 cells written and read back correct, 300 shift cycles
   * - RTL of 1cfe590, ``SUBBANKS`` = 3
     - PASS: 9,604 cells
   * - RTL of dfcf244 (checks not held off)
     - FAIL at ``one_word_source``, 32 cycles into shift
   * - bad input ``checks_on``
     - FAIL at ``one_word_source``
   * - bad input ``read_slot`` (queue read pointer without reset)
     - FAIL after the joint reset: held handles returned, 221 cells read back wrong

Each traffic period is 1,600 cycles, in 100-cycle segments that mostly write and mostly read in turn, so that every sub-bank has reused pointers from its free list before the shift. With 400 cycles of steady traffic no sub-bank passed its first 256 pointers, and the ``read_slot`` input passed.

Synthesis drops the flags, but the added RTL moves Yosys's internal numbering, so ABC mapped the logic differently (bank 6,954 to 6,958 cells, allocator 36,635 to 36,604, top 15,526 to 15,541, the same flops). Synthesis is repeatable: each RTL gave the same netlist twice. The old and new netlists of all three levels were proven equivalent with Yosys (``equiv_make``, ``equiv_simple``, ``equiv_status -assert``, standard cells read from their Liberty functions, clock gates, macros and partitions as black boxes; 0 unproven of 12,770, 41,356 and 30,197 equivalence cells). Eight bank registers changed their names in the netlist (``lane_select_q`` as four 4-bit words instead of two 8-bit words), which the proof matched by hand. A copy of the bank's netlist with one NAND2 changed to a NOR2 failed the proof. The proof's scripts were not kept in the project.

Not covered: gate-level recovery with random data shifted into every flop (the RTL has no chains, and Verilator starts from zeros), a reset during shift, either reset alone after shift, ``scan_en`` falling in another cycle than the resets, handles held across the reset, and register-bus traffic during shift. The stimulus uses one seed.
