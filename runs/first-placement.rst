First placement of the partitions
=================================

Both partitions were taken through floorplan, scan swap, timing-driven global placement, chain stitching, repair and detailed placement (commit b1def09, ``make bank-place alloc-place``, 4 threads each).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``corsica_bank``
     - ``corsica_alloc``
   * - outline
     - 208 x 120 um (plan)
     - 140 x 100 um (plan: 140 x 64)
   * - placed cells
     - 8,174
     - 37,259
   * - utilization
     - 52.4%
     - 56.7%
   * - SLVT share
     - 0.1%
     - 7.3%
   * - worst slack, TNS
     - +4.1 ps, 0
     - -23.6 ps, -29.8 ps
   * - scan chains
     - 2 (1,075 and 1,074 flops)
     - 8 (1,191 to 1,192 flops)
   * - run time (synthesis to placement)
     - 2 minutes
     - 8 minutes

Allocator outline
-----------------

At the plan's 140 x 64 um the allocator's floorplan came to 88.9% utilization, because its cell area is 5,700 um2 against the plan's 3,900. The width of 140 um is the gap between the banks' pin zones. At 56% the allocator needs about 13,400 um2, and at 140 um wide that is 100 um high, more than the 80 um center strip. The allocator becomes 156 x 86 um, the strip grows to 100 um, and the banks' pin zones shrink from 143 to 130 um, so that no bank pin lies over the wider allocator. The die grows from 320 to 340 um in height.

Allocation loop
---------------

The allocator's worst path, at -23.6 ps, ran from ``read_set[4]`` on its east edge to ``available[0]`` on its west edge::

    read_set[4] (in)  ->  OR2  ->  OAI21  ->  OR3  ->  available[0] (out)

It has three gates, and about 85 ps goes on the wire across the block. Port buffers took it from -36.3 to -23.6 ps. With the plan's egress arbiter on the allocator's east side, every read set crosses the allocator. The loop's three ports move to the allocator's west edge, and the egress holding buffers and the arbiter move to the allocator's west side beside the ingress lane control, so the loop no longer crosses the block. The handles from the east edge reach the holding buffers through a registered path with 417 ps for about 290 um of repeated wire.

The bank's ten worst paths are its ``read_data`` outputs (register, inverter, buffer, pin) at +4 to +20 ps. No path in the bank needs an RTL change.

What was not run: the clock tree, routing, hold, and the top with these outlines.
