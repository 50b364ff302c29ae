Top global route probe on the clock-tree database
=================================================

The top's global route stage (flow/corsica_pb/global_route.tcl, 4 threads) ran on the clock-tree database of the stitched placement (commit d66b7b8), with the partitions' views from their clock trees and the planned layer adjustments (M2 and M3 0.30, M4 and M5 0.20, M6 and M7 0.10).

A first run on the tree of commit 755bcc1 with five rip-up passes a round had not ended after 75 minutes: the router ran eleven rounds, dropping non-default rules on clock nets between them (``GRT-0273``), and never printed an overflow. It was stopped. The probe below is the first pass alone (``CONGESTION_ITERATIONS=0``, 39 s):

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              843794        570418           67.60%            30 /  0 / 145697
  M4              887402        654769           73.78%            43 /  0 / 160557
  M6             1794940        837700           46.67%            90 /  0 / 303736
  M7             3505223        246969            7.05%             0 /  5 / 1056
  Total          8945792       3112094           34.79%            165 / 13 / 611470
  slow: setup worst -284.9 ps, tns -162929.3 ps; hold worst -37.8 ps, tns -996.3 ps
  fast: setup worst 47.9 ps, tns 0.0 ps; hold worst -30.3 ps, tns -426.4 ps

.. image:: corsica_pb_grt_congestion.png
   :width: 480

The overflow lies over the allocator on M6, in the channel rows above and below it, and along the edges of the four banks that face it. The west and east ends of the strip and the banks' outer parts carry little. The nets that cross the allocator's span take the shortest way, over the allocator, where M6 has about 1,300 tracks for about 2,300 nets (DR-8), and the first pass does not yet move them out over the banks, where M6 has about 1,900 tracks a bank. M7 is 7% used. Setup at the probe's parasitics is -284.9 ps, from the ingress slot registers into ``u_bank3`` and ``u_bank1``, the paths that the clock-tree run already showed late.

M6 and M7 have the same 64 nm pitch, but the router gives M6 2,229,690 resources against 3,950,283 on M7, about 5 tracks a gcell edge against 8.9. A probe on a copy of the database with every special wire of the power grid removed gave 2,283,223 on M6 and 588,536 overflow, so the grid's stacks are not the cause. Where the router takes the missing M6 tracks from is not yet found.

The next run must spread these nets over the banks before rip-up: route guides or a higher cost for M6 over the allocator, or fewer crossing nets. Not run: rip-up to convergence, detailed route, the top on the partitions' routed views.
