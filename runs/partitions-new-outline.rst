Partitions on the new outlines: placement, clock tree, first global route
=========================================================================

Both partitions were rebuilt on the outlines of AR-1 and AR-2 (allocator 156 x 86 um with the loop's ports on its west edge, bank pin zone 130 um), with the flow of commit 475a2c5 and the allocator RTL as it stood before commit 374253d (the request change). Two runs of 4 threads ran side by side.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``corsica_bank``
     - ``corsica_alloc``
   * - placed cells
     - 9,026
     - 37,203
   * - utilization
     - 52.8%
     - 59.3%
   * - worst slack, TNS (SS)
     - +18.8 ps, 0
     - +0.1 ps, 0
   * - worst path
     - ``read_data[869]`` register to pin
     - ``write_address`` register to pin

With the pins moved, the allocator's first placement gave -81 ps on ``read_set[11]`` to ``available[3]``, because the placer pulled the loop's gates up to 120 um east toward the state registers they read. The 26 gates between the loop's input and output pins are now held in a 12 x 20 um box at the pins during global placement. The path went to +0.5 ps. A placement region was tried first and made the placer diverge. The bank's placement density was lowered from 0.60 to 0.35, because at 0.60 its logic was packed under the pin zone.

Clock tree
----------

The macros' clock pins are taken off before the tree is built and then fed from a chain that starts at the clock pin, so that they lead their registers by about 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``corsica_bank``
     - ``corsica_alloc``
   * - mean register arrival, SS and FF
     - 315 ps, 179 ps
     - 299 ps, 170 ps
   * - skew, SS and FF
     - 52 ps, 30 ps
     - 60 ps, 40 ps
   * - macro lead over their registers
     - 68 to 87 ps
     - 59 to 73 ps
   * - hold buffers
     - 1,920 (196 um2, 11.0%)
     - 4,213 (430 um2, 5.7%)
   * - setup worst, SS and FF
     - +6.5 ps, +104 ps
     - -22.6 ps, +37 ps
   * - hold worst, SS and FF
     - +10.6 ps, +8.7 ps
     - +15.2 ps, +8.6 ps

The insertion delay misses the plan's 250 ps from tap to registers in both partitions, although the two lie within 16 ps of each other. The tree builder puts three buffer levels above the clock gates and three below, and pads the ungated branches to match. The fix to try next is a hand-placed driver for the clock gates, with the tool building only the trees below them. The bank's hold buffers exceed 10% of its cell area because its input budgets count from the mean register arrival, so every input register later than the mean needs delay. A hold margin of 6 ps in place of 10 ps should bring it under the limit. The allocator's worst setup path is ``write_valid[3]``, whose register is clocked late against its output budget.

Global route
------------

Overflow of the first pass, before any rip-up, on M2 to M5 with the platform's adjustment of 0.25. These probes ran on the placements made just before this run's final ones, with the same outlines but the earlier bank density and loop placement, so they show the kind of overflow rather than its final size:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - M2
     - M3
     - M4
     - M5
     - total
   * - bank
     - 21,388
     - 4,308
     - 17,984
     - 2,657
     - 46,337
   * - allocator
     - 2,036
     - 88
     - 6,641
     - 10
     - 8,775

On the final placements, neither partition cleared its overflow in 50 passes. In the bank the overflow lies on the horizontal layers of the logic band, not in the macro channels (DR-3). Each sub-bank's 256 data and 256 read bits run sideways between the 130 um pin zone and its channel, by 30 to 65 um, and the per-lane read select gathers all four sub-banks. The next run puts soft placement blockages over the channels and spreads the pin zone's nets over the band's width, and it may need a taller logic band. Global-route timing of the first-pass probes: bank -16.7 ps setup and -41.7 ps hold at SS, allocator -53.4 ps setup. Detailed routing was not started, since it needs a route without overflow.

Not run: detailed route, GDS, the allocator with the request change of commit 374253d.
