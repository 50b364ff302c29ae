Top on the partitions' real abstracts
=====================================

Both partitions were rebuilt through placement with the RTL of commit 4176ea8 (the request change included), and the top was placed on their abstracts (SS, TT and FF views, one corner a session) with the control pins moved to the strip's middle (commit 4a4deb4, two runs of 4 threads).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``corsica_bank``
     - ``corsica_alloc``
     - ``corsica_pb``
   * - placed cells
     - 8,277
     - 36,954
     - top cells only: see the log
   * - utilization
     - 52.4%
     - 59.3%
     - 81% (partitions included)
   * - worst slack, TNS (SS)
     - +5.5 ps, 0
     - +0.2 ps, 0
     - -383.8 ps, -47,171 ps

Inside the allocator every worst endpoint of ``request`` is now a clock gate's enable (input buffer, INV, BUFx6f, OA211, INV, 201 ps), at +0.2 ps against the 60.5 ps gating setup. ``read_set`` to ``available`` has +1.4 ps.

At the top the pin move fixed the loop's geometry:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Loop port
     - Arrival
     - Budget
     - Before (top-first-placement)
   * - ``u_alloc/request``
     - 626.0 ps
     - 600 ps
     - 1,600.8 ps
   * - ``u_alloc/read_set``
     - 123.9 ps
     - 300 ps
     - 459.3 ps
   * - ``u_alloc/available`` out
     - 330.0 ps
     - 530 ps
     - 641.9 ps

The latest ``request[0]`` starts at the synchronized core reset register, not at an ingress pin. The worst path from ``ingress_valid`` (lane 3) arrives at 542.6 ps, inside its budget. The reset's fan-out into the request logic is the next fix.

The remaining misses:

* ``axi_clk_phase`` out, -383.8 ps (arrives at 890.8 ps against 507.0 ps). The port is the OR of the divider's toggle and the joint-reset register, and its register is far from the south-edge pin.
* ``egress_valid[2]`` to the holding buffer's head select, -166.3 ps: 445 ps of external delay, 218 ps of pin net and repeaters across the strip, then five gates (342 ps). Lane 1's head select misses by up to 281.1 ps. The holding buffer's input must be a plain register at the east edge, with the head select after it.
* ``s_axi_rdata`` registers on ``axi_clk``, 7 endpoints between -57.0 and -0.5 ps.

.. image:: corsica_pb_place.png
   :width: 480

Not run: global route, hold and the clock tree at the top.
