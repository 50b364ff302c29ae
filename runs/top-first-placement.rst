First placement of the top
==========================

The top was placed on the 426 x 340 um die (commit c516b9f), with planned abstracts of the partitions on their new outlines and the timing views of the partitions' first placement, because the rebuilt partitions were not ready. Every figure here is an estimate of that kind.

.. image:: corsica_pb_place.png
   :width: 480

Strip utilization is about 23% (7,130 um2 of cells). Placed timing at SS is far from closure: worst slack -1,359.6 ps, TNS -678 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Loop path
     - Arrival
     - Budget
     - Margin
   * - ``ingress_valid`` to ``u_alloc/request``
     - 1,600.8 ps
     - 600 ps
     - -1,000.8 ps
   * - arbiter to ``u_alloc/read_set``
     - 459.3 ps
     - 300 ps
     - -159.3 ps
   * - ``u_alloc/available`` out
     - 641.9 ps
     - 530 ps
     - -111.9 ps

The ``request`` path carries about 300 ps of repeaters and 420 ps on its last net. The pin script places the lanes' pins in order along the west edge, so the ``ingress_valid`` pins of lanes 2 and 3 land on M6 over the south bank, far from the strip. The control pins (valid, ready and handle) must take the strip's middle slots ahead of the data bits. The egress handles reach the holding buffers at -907.8 ps for the same reason.

Global route, bounded to three rip-up passes (9 minutes), left 1,026,268 overflow: 546,044 on M6, 185,619 on M4 and 131,261 on M2.

.. image:: corsica_pb_congestion.png
   :width: 480

Two regions overflow. Over the allocator and the banks beside it, the router gives M6 half the capacity of M7 (1.79 M against 3.51 M), 3 tracks per 0.57 um gcell where the 64 nm pitch gives about 8, which must be checked before it is believed. At the east end the read combine and the output registers gather in the middle of the strip while the 1,084 east pins spread over M6 along the banks. The early run of the 34-minute global route that seemed to stall was rip-up at about 3 minutes a pass on this overflow.

Not run: the top on the real abstracts, hold, detailed route.
