Allocator from the clock tree to GDS
====================================

The allocator ``corsica_alloc`` was taken from its placed database through the clock tree, the global route, a trial detailed route of two passes, the antenna check, fill and GDS. The sign-off was not run. The RTL is that of commit c082430, and every run used 4 threads, one at a time.

Clock tree
----------

On the committed flow the tree cost about 90 ps of setup. Every worst endpoint was the enable of a head or command clock gate, reached from ``request``:

.. code-block:: text

    322.5  322.5   clock network delay (propagated)
    600.0  922.5 ^ input external delay
   1074.1   data arrival time
    187.9 1076.9   clock network delay (propagated)
           g_group[3].u_group.g_member[2].u_subbank.u_head_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    -64.5  985.4   library setup time
     -88.8   slack (VIOLATED)

The input delay counts from the register nearest the mean arrival (322.5 ps), but the tree builder hangs two buffer levels under every clock gate and balances the gate's registers to the others, so the gate itself was clocked about 100 ps earlier (187.9 ps on the early side). The RVT gate that the RTL names also needs 60 to 65 ps of enable setup at SS. Before the tree the clocks are ideal, which is why placement showed +0.2 ps.

The clock-tree stage now finds the 20 gates that the loop's inputs enable (the 16 head gates and the 4 command gates), takes the buffers out from under them so that each drives its registers directly, and puts one BUFx4 in front of each gate, which brings its registers back to within 10 ps of their arrival in the tree. These gates take ``ICGx2`` in SLVT (enable setup about 38 ps), and the other 480 gates take LVT in place of RVT. On the committed placement this alone moved the tree's setup from -88.8 ps to -3.1 ps.

Global route
------------

On the committed floorplan, the first three passes left 7,413 of overflow (M2 2,268, M4 5,037), and 5,846 of it lay in gcells of zero horizontal capacity over the two outer macros. With two facing pairs at the middle of the north edge, 132 pin nets of the west macro and 130 of the east one had their other pins behind it. The macros block M2 and M4, and M3 and M5 run north and south, so no such net can cross. The outer macros were turned to face the logic beside the row (``R0 MY R0 MY``, the inner two facing across one 12 um channel), and the overflow of three passes fell to 4,841. The placer then put the registers of groups 1 and 2 in the bands beside the row, so those groups were given the outer macros. The remaining crossers are 81 pin nets of group 3's macro and 22 of group 0's, from above the macros' lower edge.

The allocator's wiring runs west to east, and with the bank's adjustments of 0.5 on M2 and 0.4 on M4 the horizontal layers carried 66% and 69% of their derated capacity against 17% on M5. The allocator now keeps the platform's 0.25 on every layer. With that, fifteen passes reached 213, and the full run reached zero after 19 passes:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              282471        160187           56.71%             0 /  0 /  0
    M4              318696        158031           49.59%             0 /  0 /  0
    Total          1300553        567643           43.65%             0 /  0 /  0

The congestion map is ``build/corsica_alloc/5_1_grt_congestion.png``. It shows no hot gcell over the macros, and the densest area is the channel between the inner macros.

Timing on the routes' parasitics was -145.9 ps before repair, mostly on the write data of the inner macros, whose nets detour around the row. Setup and hold are now repaired on the global route's parasitics, followed by an incremental reroute. A fresh reroute after the repair took other detours and gave -122.9 ps, so it was dropped. The write command registers of lanes 2 and 3 stood up to 120 um from their west pins and missed their output budget by up to 32 ps, so placement now moves the registers of ``write_*`` with their clock gates to the pins. The clock tree's nets take no double-spacing rule: with it, the router dropped the rule from one net at a time on each congested pass after the repair, and had not finished after 15 minutes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS unless marked)
     - Committed flow
     - This run
   * - placement setup worst
     - +0.2 ps
     - -0.5 ps
   * - tree setup worst, TNS
     - -88.8 ps, -656.5 ps
     - -7.7 ps, -21.4 ps
   * - tree hold worst, SS and FF
     - +16.7 ps, +8.6 ps
     - +21.2 ps, +9.2 ps
   * - hold buffers
     - 4,214 (5.7%)
     - 4,308 (5.85%)
   * - register insertion mean, skew
     - 302 ps, 63.9 ps
     - 302.6 ps, 37.0 ps
   * - global-route overflow
     - 8,775 on the first pass, not cleared in 50
     - 0 after 19 passes
   * - global-route setup worst, TNS
     - -53.4 ps (first-pass probe)
     - -79.5 ps, -4,754 ps
   * - global-route hold worst, SS and FF
     - not run
     - +19.8 ps, -13.3 ps

Detailed route
--------------

The first detailed route of the full design ran at 10 to 11 minutes a pass and would not have ended in the time left, so it was stopped in its second pass and rerun as a trial of two passes (``ROUTE_ITERATIONS=1``, which runs passes 0 and 1). Pin access and the two passes took 27.5 minutes.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 25324.
    [INFO DRT-0199]   Number of violations = 6922.

The 6,922 markers left are end-of-line keep-out (3,033), metal spacing (1,431), shorts (933), end-of-line spacing (691), rechecks (593) and cut spacing (233), on M2 (3,140), M3 (2,084) and M4 (1,415). The count fell by 73% in the second pass, so the route is converging, but the number of passes it needs is not known.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Trial route (two passes)
   * - router violations
     - 6,922
   * - setup worst, TNS, on extracted parasitics
     - -86.2 ps, -10,786 ps
   * - hold worst, SS and FF
     - +17.6 ps, -12.2 ps (TNS -67.4 ps)

Antennas, fill and GDS
----------------------

``final.tcl`` now checks antennas and repairs them ahead of fill, which moved there from the detailed-route stage, and reads the extracted parasitics once for each corner. On the trial route it found no antenna net (the kit's LEF has no antenna rules), placed fill, and wrote the database, DEF, netlist and SPEF. ``stream_gds.sh`` merged the GDS (86.6 MB) with the fakeregfile cells left empty, as expected. The detailed-route script had to drop ``-bottom_routing_layer`` and ``-top_routing_layer``, which the router now refuses (DRT-0509), since the layers come from ``set_routing_layers``.

Reading the SPEF gave STA-1652 on the nets of the macro branch and the loop gates' pad buffers (``pin clk_macro_chain_0:176 not found``), because each net was named like its buffer, and the reader took the net's nodes for pins of that instance. Those nets lost part of their parasitics in the figures above. The clock-tree stage now names these nets ``clknet_*``, but that change was not run.

Not run or not met
------------------

* The full detailed route. The trial of two passes leaves 6,922 markers.
* ``signoff run signoff/corsica_alloc.toml``, so ``signoff/pending`` has no row for the allocator yet. After the route, there was not enough time left to start it.
* The loop's head gates of group 3 (``request[3]``, up to -79.5 ps at the global route), the write data of group 3's macro, whose nets still detour around the row, and ``read_set`` to the write command registers, which now stand at the west pins while the candidate logic stays in the groups. Two remedies remain untried. One holds the inner groups' macro logic below the row, for which placement regions made the placer stop with GPL-0301 (189% utilization outside the region). The other keeps the command registers' inputs near the pins.
* Hold at FF after the route, -12.2 ps (TNS -67.4 ps).
* The incremental global route prints no congestion table. Its overflow is read from its report, which the router writes only when overflow remains, and that was seen only for the full route.
