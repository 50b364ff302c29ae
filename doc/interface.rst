Interface of Corsica-PB
=======================

Corsica-PB stores fixed-size cells for four ingress and four egress lanes of a switch. An ingress lane offers one 256-bit cell per cycle and receives a 12-bit handle for it. An egress lane presents handles and receives the stored cells back, and each read frees the handle's storage. This page gives everything that is seen at the ports and registers of the top level, `corsica_pb`, fully enough to verify from. Cycle numbers count rising edges of `clk`.

Ports
-----

Lane ``i`` (0 to 3) occupies bits ``256i+255:256i`` of each data bus and bits ``12i+11:12i`` of each handle bus.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.125 GHz (889 ps)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - async
     - Register-bus reset, active low
   * - ``axi_clk_phase``
     - out
     - ``clk``
     - High in each core cycle that ends on a rising edge of ``axi_clk``
   * - ``ingress_valid[3:0]``
     - in
     - ``clk``
     - Cell offered on the lane
   * - ``ingress_data[1023:0]``
     - in
     - ``clk``
     - Cell data
   * - ``ingress_ready[3:0]``
     - out
     - ``clk``
     - Lane accepts a cell in this cycle
   * - ``handle_valid[3:0]``
     - out
     - ``clk``
     - A handle is returned on the lane
   * - ``handle_id[47:0]``
     - out
     - ``clk``
     - Returned handle, zero while ``handle_valid`` is low
   * - ``egress_valid[3:0]``
     - in
     - ``clk``
     - Handle presented for reading
   * - ``egress_handle[47:0]``
     - in
     - ``clk``
     - Handle to read
   * - ``egress_ready[3:0]``
     - out
     - ``clk``
     - Lane accepts a handle in this cycle
   * - ``read_valid[3:0]``
     - out
     - ``clk``
     - Read data on the lane
   * - ``read_data[1023:0]``
     - out
     - ``clk``
     - Cell read back, zero while ``read_valid`` is low (except early in a core reset)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - ``axi_clk``
     - Write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - ``axi_clk``
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - ``axi_clk``
     - Write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - ``axi_clk``
     - Read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - ``axi_clk``
     - Read data channel
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable, low in functional operation
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - ``clk``
     - Scan chains, shifted at 100 MHz

Every handshake completes at a rising edge at which both valid and ready are high. In the following, a transfer "in cycle t" means that valid and ready are both high during cycle t, and the transfer completes at the edge that ends it. Inputs are sampled only at those edges. ``ingress_ready``, ``egress_ready`` and the AXI ready outputs come from registers and do not depend on the valid inputs of the same cycle.

Handles and sub-banks
---------------------

The buffer holds 16 sub-banks of 256 cells, or 12 with ``SUBBANKS`` = 3. Sub-bank ``s`` is sub-bank ``j`` of bank partition ``b``, with ``s = SUBBANKS*b + j``. A handle is ``{s[3:0], address[7:0]}``. Ingress lane ``i`` stores its cells only in its lane group, the ``SUBBANKS`` sub-banks with ``s mod 4 = i``, so bits 9:8 of every handle returned on lane ``i`` equal ``i``. Any egress lane can read any handle.

A pointer is the address of one cell within a sub-bank. It is allocated when its handle is returned and freed when its handle is read. Each sub-bank keeps its free pointers in a free list. The free count of a sub-bank is the number of its pointers that are not allocated, and the free count of a lane group is the sum over its sub-banks (1,024 after a core reset, or 768 with ``SUBBANKS`` = 3).

Ingress lanes
-------------

Each ingress lane has a two-entry overflow FIFO for cells that were accepted but not yet allocated. Let ``W(t)`` be the number of such cells of the lane at the start of cycle ``t`` (0, 1 or 2).

1. ``ingress_ready`` is high in cycle ``t+1`` exactly when ``W(t+1) < 2``, outside reset.
2. In each cycle the lane allocates at most one cell, always the oldest unallocated one. The cell accepted in cycle ``t`` is a candidate in ``t`` itself when ``W(t) = 0``.
3. The lane allocates in cycle ``t`` when it has a candidate and at least one sub-bank of its group is eligible. A sub-bank is eligible in cycle ``t`` when no egress lane wins arbitration for it in cycle ``t`` (see Egress lanes) and its free list has a pointer ready.
4. The members of a group are numbered ``k = 0, 1, ...`` in increasing ``s`` (by bank index at ``SUBBANKS`` = 4). Among the eligible members the lane takes the first in the order ``k+1, k+2, ...`` up to ``k`` itself (modulo the group size), where ``k`` is the member it allocated from last. After a core reset ``k`` is the last member, so member 0 comes first.
5. Within a sub-bank the first 256 allocations after a core reset return the addresses 0 to 255 in order. Later allocations return freed pointers in an order that is free.
6. The handle of a cell allocated in cycle ``a`` is on ``handle_valid`` and ``handle_id`` in cycle ``a+2``, for one cycle.

A cell accepted in cycle ``t`` is therefore allocated in cycle ``a = t + W(t) + U``, where ``U`` counts the cycles from ``t`` up to ``a`` in which the lane had a candidate but no eligible sub-bank. Its handle latency is ``2 + W(t) + U`` cycles. The statement of work's limit of four cycles holds whenever ``W(t) + U <= 2``. An uncontended cell (``W(t) = 0`` and an eligible sub-bank in cycle ``t``) returns its handle two cycles after acceptance.

A sub-bank whose free count is 32 or more always has a pointer ready, except in the first 8 cycles after the end of a core reset. A sub-bank with fewer free pointers can be ineligible for a few cycles while its freed pointers move through the free list, and it is never ineligible for lack of pointers for more than 8 cycles in a row while its free count is above 0 and no further allocations are made from it. When every sub-bank of a group has a free count of 0, the lane's cells wait in the FIFO and ``ingress_ready`` falls once two cells wait. In these rules the free count counts every allocation decided before the cycle and the free of every read that won three or more cycles before it.

A lane at full rate keeps ``W`` at its value, so one cycle in which the lane's whole group is read leaves one cell waiting for as long as the lane stays at full rate. Its later handles then take three cycles. A second such cycle holds ``ingress_ready`` low for one cycle and delays two handles to four cycles, after which one cell waits again.

Egress lanes
------------

Each egress lane has a two-entry holding buffer of handles.

1. ``egress_ready`` is high in cycle ``t+1`` exactly when the buffer will hold fewer than two handles at the start of ``t+1``, outside reset.
2. A handle accepted in cycle ``t`` takes part in arbitration from cycle ``t+1`` on, once it is the oldest handle in its buffer (the head).
3. In each cycle the head of every lane that has one is arbitrated. Lane ``l`` wins unless a lane ``m < l`` has a head that names the same sub-bank. A lane that does not win keeps its head and competes again in the next cycle.
4. A read that wins in cycle ``r`` returns the cell on ``read_valid`` and ``read_data`` of the same lane in cycle ``r+5``, for one cycle. Results on one lane leave in the order of the handles.
5. The sub-banks won in cycle ``r`` form the read set of that cycle, and no ingress lane allocates from them in cycle ``r``. A read therefore always wins against a write to the same sub-bank.

An uncontended handle is one that is accepted into an empty buffer (or into a buffer whose head wins in the same cycle) and wins in its first arbitration. Its data leaves exactly six cycles after acceptance, which is the statement of work's limit. A handle that waits behind an older handle of its lane, or loses to a lower lane, adds one cycle for each cycle in which it is not the winning head. Four egress lanes whose heads name four different sub-banks all win in the same cycle, so the buffer sustains four reads per cycle.

Reading a handle
----------------

A read returns the data written with that handle when the handle was returned after the last core reset and has not been read since. It then frees the pointer. A read that wins in cycle ``r`` finds its pointer allocated when the pointer's handle was returned in cycle ``r+2`` or earlier, and frees it from cycle ``r+3``.

A read whose pointer is not allocated returns whatever the sub-bank holds at that address, frees nothing and counts as a bad free on its egress lane. This covers a handle that was never returned, a handle returned before the last core reset whose pointer has not been allocated since, and the second read of a handle. Two egress lanes presenting the same handle in the same cycle are served one after the other by the arbitration rule. Both reads return the cell's data, the lower lane's read frees the pointer and the other counts as a bad free.

A core reset leaves the contents of the sub-banks alone, and it voids every handle returned before it. After a core reset, pointers are handed out again from address 0, so a handle held across the reset can name a pointer that has been allocated to a new cell. Reading it then returns the new cell and frees its pointer, and the new cell's own handle later counts as a bad free. The block cannot tell such a handle from a valid one. The queue manager and the egress schedulers must therefore discard every handle held when ``rst_n`` is asserted before the first cell is offered after the reset. Likewise, a handle read a second time after its pointer has been allocated again reads and frees the new cell. The bad-free check only covers handles whose pointer has not been allocated again.

A handle may be presented on an egress lane from the cycle after it was returned on ``handle_id``. With ``SUBBANKS`` = 3 only sub-banks 0 to 11 exist. A handle that names sub-bank 12 to 15 is then arbitrated like any other, returns zero data with ``read_valid`` high at the usual latency and counts as a bad free.

Register bus
------------

The register block is an AXI4-Lite slave with 32-bit data on ``axi_clk``, which runs at half the core rate (562.5 MHz). ``axi_clk`` is made inside by a clock gate on ``clk``, so its rising edges coincide with every second rising edge of ``clk``. The master samples and changes the ``s_axi_*`` signals at the rising edges of ``clk`` that end a cycle in which ``axi_clk_phase`` is high, and holds them through the two core cycles between. The bus follows the AXI4-Lite protocol. In addition:

* A write is taken when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high and no write response is waiting. The slave then raises ``s_axi_awready`` and ``s_axi_wready`` together for one ``axi_clk`` cycle, within three ``axi_clk`` cycles. ``s_axi_arready`` likewise rises within three ``axi_clk`` cycles of ``s_axi_arvalid``. ``s_axi_bvalid`` follows within two ``axi_clk`` cycles.
* A read is taken when ``s_axi_arvalid`` is high and no read response is waiting, and ``s_axi_rvalid`` follows within two ``axi_clk`` cycles of ``s_axi_arready``. The read address is registered in the cycle before ``s_axi_arready`` rises, so it must be stable from the rise of ``s_axi_arvalid`` until the handshake, as AXI4-Lite requires. A master that changes it earlier gets the data of the first address.
* A response is waiting up to and including the edge at which its handshake completes. The bounds above count ``axi_clk`` edges from the first edge at which the slave samples the valid inputs high with no response of that direction waiting, and for a response from the edge of its address handshake.
* ``s_axi_wstrb`` selects the bytes that a write changes.
* A read or write of an address that is not in the table below returns SLVERR (``2'b10``) and has no effect, and the read data is zero. Every other access returns OKAY. Writes to read-only registers are ignored. Bits 1:0 of an address are ignored.
* A read and a write that are taken in the same ``axi_clk`` cycle are independent, and when they name the same register the order is free: the read returns the old or the new value.

Registers
---------

Counters are 32 bits wide, wrap around and are cleared by the core reset only. A counter, a free count or a status bit is exact once the data path has been idle for 16 core cycles. During traffic each value lags the data path by at most 16 core cycles and never runs ahead of it. Fields not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x000``
     - ``STATUS``
     - RW1C
     - 0 (core)
     - Bit ``g``: the free count of lane group ``g`` has been below ``THRESHOLD[g]``. Writing 1 clears the bit in the core cycle that ends on the ``axi_clk`` edge after the write handshake. If the condition holds in that cycle, the bit stays set.
   * - ``0x010 + 4g``
     - ``THRESHOLD[g]``
     - RW
     - 0 (register bus)
     - Bits 10:0, free-count threshold of lane group ``g``. Zero never sets the status bit.
   * - ``0x020 + 4g``
     - ``FREE_COUNT[g]``
     - RO
     - 1,024 (core), 768 at ``SUBBANKS`` = 3
     - Bits 10:0, free count of lane group ``g``
   * - ``0x100 + 0x20i``
     - ``ACCEPTED[i]``
     - RO
     - 0 (core)
     - Cells accepted on ingress lane ``i``
   * - ``0x104 + 0x20i``
     - ``WAITED[i]``
     - RO
     - 0 (core)
     - Cells of ingress lane ``i`` not allocated in their acceptance cycle
   * - ``0x108 + 0x20i``
     - ``READ[i]``
     - RO
     - 0 (core)
     - Reads won by egress lane ``i``
   * - ``0x10C + 0x20i``
     - ``LOST[i]``
     - RO
     - 0 (core)
     - Cycles in which the head of egress lane ``i`` lost arbitration
   * - ``0x110 + 0x20i``
     - ``BAD_FREE[i]``
     - RO
     - 0 (core)
     - Reads on egress lane ``i`` whose pointer was not allocated

A status bit is set in every core cycle in which the condition holds, so a bit cleared while the free count is still below its threshold is set again.

Clocks and resets
-----------------

``axi_clk`` and ``axi_clk_phase`` run in every state but the joint reset below. Each reset pin passes through a two-stage synchronizer, so a pulse shorter than the minimum length may be missed.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Clears the ingress lanes, overflow FIFOs, egress buffers, arbitration, allocator, free lists, counters, status and free counts, and voids every handle. Cells in flight are lost, and no handle or read data for them leaves. The register bus keeps working: counters and status read as zero, free counts as 1,024 (768 at ``SUBBANKS`` = 3), and writes to ``STATUS`` are ignored while the reset lasts.
   * - ``axi_rst_n`` alone
     - 8 ``clk`` cycles
     - Clears the register block: thresholds, pending transfers and responses. A write whose response is dropped may or may not have taken effect. The data path and the counters carry on.
   * - both
     - 8 ``clk`` cycles, overlapping
     - Both of the above. Resets that are low in the same cycle must stay low together for at least 8 ``clk`` cycles. While both internal resets are asserted (the core reset after its synchronizer and the register-bus reset after its synchronizer and one further register), ``axi_clk`` has a rising edge at every ``clk`` edge, so that the register block is reset at the core rate, and ``axi_clk_phase`` is high in every cycle. When either reset ends, the divider restarts at a fixed phase: the first cycle after the joint state has ``axi_clk_phase`` low, and the register block leaves reset at a rising edge of ``axi_clk`` after that, never at a core-rate edge.

After power-up, both resets must be asserted together for at least their minimum length, which also sets the phase of the clock divider.

Timing of the core reset, counting the rising edges of ``clk`` at which ``rst_n`` is sampled:

* From the second edge at which ``rst_n`` is low, ``ingress_ready``, ``egress_ready``, ``handle_valid`` and ``read_valid`` are low. ``read_data`` may still carry a cell in the three cycles that follow that edge, and is zero from the third edge after it while ``read_valid`` is low.
* They stay low until the second edge at which ``rst_n`` is high. The ready outputs rise at the third such edge, which ends the core reset for every rule of this page. A cell or handle can be accepted in the first cycle in which ``ingress_ready`` or ``egress_ready`` is high again.

Timing of the register-bus reset, counting the rising edges of ``axi_clk`` at which ``axi_rst_n`` is sampled:

* From the third edge at which ``axi_rst_n`` is low, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and a transfer in progress is dropped.
* They stay low until the third edge at which ``axi_rst_n`` is high, or until the divider runs again after a joint reset, whichever is later. A transfer can be started in the first ``axi_clk`` cycle after that.

No port accepts a transfer while the logic behind it is in reset.

Scan
----

In the ``shift`` mode ``scan_en`` is high, every clock gate is open, so ``axi_clk`` follows ``clk``, and ``clk`` runs at 100 MHz. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 pass through the four bank partitions (two each, bank ``b`` on chains ``2b`` and ``2b+1``), chains 8 to 15 through the allocator partition, and chains 16 to 19 through the top level's own registers. The scan flip-flops drive their chain from an inverting output, so a chain inverts its data once for every flip-flop it passes. Chain lengths are given in the specification. After shift, both resets must be asserted together for at least 8 ``clk`` cycles, as at power-up. In functional operation ``scan_en`` must be low and ``scan_out`` carries no meaning.
