top-global-route: M6 over the partitions, and the top's global route
===================================================================

Runs of ``make top-place top-cts THREADS=4`` on commit e75a6a1 (the bank and allocator views of that commit), and of the top's global-route stage at 75d1a96 with ``CONGESTION_ITERATIONS=10`` (a bound on the router's rip-up rounds; the stage's default is 50) in a separate build folder. Probes of the router's resources ran outside the flow on the clock-tree database, in scratch sessions that are not part of the repository.

M6 over the partitions
----------------------

At the first global-route pass of the previous top (top-global-route-probe), M6 had 2,229,690 track edges against M7's 3,950,283 at the same 64 nm pitch. Probes on the clock-tree database, each a first pass of the router:

.. list-table::
   :header-rows: 1

   * - Probe
     - M6 track edges
   * - as built
     - 2,256,811
   * - the grid's special wires removed
     - 2,313,651
   * - the top's own routing blockages over the partitions removed
     - 2,256,811
   * - the abstracts' power pins removed
     - 2,256,811
   * - the four banks removed
     - 3,743,726
   * - the allocator removed
     - 2,453,569
   * - the abstracts' M5 obstruction removed
     - 3,940,484

So the router reads a block's obstruction on its highest layer (M5) as a partial blockage of the layer above: about 55% of M6 over the banks and the allocator. The abstracts now leave M5 out (``flow/corsica_pb/abstracts.tcl``), and the top blocks M5 over the same rectangle with a routing blockage of its own (``flow/corsica_pb/partitions.tcl``), which the detailed router honours alike. With that, M6 has 3,940,485 track edges on the rebuilt top, whose first pass (with the stage's layer adjustments) overflows by 394,112.

Placement and clock tree
------------------------

* synthesis: 13,327 cells at the top (5,224 flops, 57 clock gates)
* placed: worst setup -1.1 ps (flow mode)
* clock tree: tap arrivals 235.3 to 245.0 ps at SS (spread 9.7 ps) and 139.1 to 149.4 ps at FF (10.3 ps); mean register arrival at SS: ``clk`` 477.7 ps, ``axi_clk`` 487.1 ps, partitions 469.5 ps; setup -38.4 ps at SS (flow mode, scan paths into the partitions) and +79.7 ps at FF, hold +15.6 ps at SS and +10.0 ps at FF; 2,990 hold buffers, 7.09% of the cell area

Global route
------------

The stage's first runs did not end. The router's timing-driven mode estimated parasitics and slack at every maze pass (``CalculatePartialSlack``, seen in a stack trace), and when a round of rip-up failed it dropped the non-default rule from a few clock nets (GRT-0273) and began the rounds again. A 50-round run had not ended after 50 minutes. The stage now routes for congestion alone (``-critical_nets_percentage 0``) and takes the rule off the tree's nets first.

Ten rounds of rip-up, 1,607 s::

   M2   846679  422043  49.85%   6 / 0 / 1061
   M4   887419  549374  61.91%   5 / 0 / 1861
   M6  3495070 1182941  33.85%   7 / 1 / 15018
   M7  3569851  638682  17.89%   1 / 4 / 701
   Total                        19 / 15 / 18895

Of the 18,514 gcell edges that the congestion report lists, 8,575 lie over the allocator (horizontal), about 5,800 over the banks (horizontal), 2,300 in the channel rows beside the allocator and 900 in the west strip. The west-east traffic through the strip crosses the allocator's 86 um on M6 alone.

What it decided
---------------

A trial detailed route from the ten-round global route (``ROUTE_ITERATIONS=4``, 12 threads) ended its first pass after 26 minutes with 778,530 violations (M2 244,476, M6 240,646, M3 112,624, M1 67,785, M4 63,756, M5 49,243) at a peak of 19.5 GB, and was stopped there. So the top does not route from this global route, and neither its GDS nor its sign-off was made.

The abstracts leave their top layer to the top's own blockage. The top's global route is not yet free of overflow. What the remaining overflow asks for is more horizontal room for the west-east traffic: over the allocator only M6 runs that way, since the partition owns M1 to M5 and M8 carries the power straps, while the vertical M7 is used at 18%. Signal tracks on M8 between the straps, or a taller strip, are the candidates for the next floorplan.
