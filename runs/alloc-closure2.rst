alloc-closure2: the allocator's split loop gates cloned, its ECO stage on kept routes
===================================================================================

The run rebuilt the allocator from the tree stage on commit 347096d, at 4 threads, on run alloc-clock's placed database (commit c4ffc30), with the stage scripts and input hashes of the Makefile run one stage after another. ``make alloc-cts`` was not used, because the global placement's input list named a ``loop_region.tcl`` that differs from the committed one (the log line ``pointer selects: 151 gates into 44 port registers`` is the same), so make would have placed the allocator again. The first attempt through make was stopped in global placement before it wrote a database, and it overwrote that stage's log and input list. The bank and the top were not run.

Causes
------

The late tail. The latest registers of run alloc-clock (357.3 ps at SS, 60.8 ps after the mean of the late arrivals) are the head registers of group 3 member 3. Eleven of the 20 loop gates have registers spread over 32 to 88 um (width and height added), which the tree stage split into leaves of at most 16 registers within 20 um under ``BUFx4`` buffers. Other split gates move one level up the tree, but a loop gate cannot. On run alloc-clock's final database the head gates' enable checks have between -29.7 and +34.8 ps of slack at SS, and one level up costs about 37 ps (the delay of a leaf buffer of the tree, ``clkbuf_leaf_63_clk``, in front of group 2 member 3's gate). A single leaf as wide as 88 um had broken the clock slew limit at TT in run second-closure.

Setup after the ECO stage. In run alloc-clock the ECO stage's sizing had met setup (+0.3 ps) when its hold repair added 555 delay cells. Every signal net was then routed again, and the stage ended at -57.7 ps in the flow's mode. One of those cells, an ``HB4xp67`` of 105 ps behind ``request[2]``, left group 2's ``write_valid`` 25.9 ps short at sign-off.

Fixes
-----

* Loop gates cloned (``flow/common/cts.tcl``, where ``gate_leaf_size`` is set). A loop gate whose registers need more than one leaf keeps the first leaf, and every further leaf gets a copy of the gate (``ICGx5_ASAP7_75t_SL``) on the gate's clock, enable and test enable nets, placed at the leaf's center. Each copy is padded like any other gate. The stage reports ``11 loop gates cloned into 40 more``.
* ECO stage (``flow/corsica_alloc/eco_settings.tcl``, read by ``flow/common/eco.tcl`` only where a level has one). The stage reroutes only the nets of new and resized cells and the nets whose pins changed, and the top's hold trim swaps a new delay cell on a path that misses setup for the next faster one while its loads keep hold.
* Hold on the global routes (``flow/corsica_alloc/route.tcl``). Hold repair in the global-route stage was tried and is not kept. Its first round met 5 of 570 hold misses (the worst at group 2's macro write data, -35.1 ps against the margin), and the second round's hold repair stopped in the router's incremental maze route::

     [ERROR GRT-0183] Net _05082_: heap underflow during 3D maze routing.
     hold repair stopped: GRT-0183
     [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (107, 96) usage=65535 limit=2600

  The stage was run again with hold left to the ECO stage, as before.
* ECO stage, second attempt. The common stage stopped on a pin without an access point (below). The stage was then run through the top's stage script (``flow/corsica_pb/eco.tcl``, which wraps the common stage with a retry for that error, placement estimates for the repairs' new nets, and setup repair without buffer removal) on the allocator's level, as a trial outside the allocator's make target.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - alloc-closure2
     - alloc-clock (before)
   * - clock tree
     - 277 s; -3.3 ps (TNS -3.3 ps); hold +21.0 ps SS, +6.0 ps FF; skew 47.3 ps SS, 26.8 ps FF; latest register 309.6 ps against a mean of 280.6 ps (late, SS); 4,028 hold buffers, 5.78% of 7,114.2 um2
     - 291 s; -14.9 ps (TNS -37.9 ps); hold +21.0 ps SS, +6.6 ps FF; skew 58.7 ps SS, 32.9 ps FF; latest 321.0 ps against 280.7 ps; 4,011 hold buffers, 5.76% of 7,101.6 um2
   * - global route
     - 296 s; overflow 0; -42.8 ps (TNS -366.6 ps) after the first repair round, -1.4 ps (TNS -1.4 ps) after the second; hold -2.1 ps SS, -31.1 ps FF (TNS -1,929.4 ps, group 2's macro write data, whose clock pin comes 46.8 ps after its registers at FF)
     - 258 s; overflow 0; -33.4 ps, then +0.1 ps; hold -7.4 ps SS, -15.6 ps FF (TNS -425.3 ps)
   * - detailed route
     - 3,124 s; 23,545 violations after the first pass, 1 at the end (``Lef58CutSpacingTable`` on V4 at (71.976, 62.592) um, net ``net3546``, against the V4 strip at group 0's macro pin edge)
     - 2,506 s; 23,809, then 0
   * - routed, extracted
     - -15.5 ps (TNS -337.9 ps); hold +5.3 ps SS, -23.2 ps FF (TNS -1,432.8 ps)
     - -26.9 ps (TNS -384.7 ps); hold -9.5 ps SS, -20.4 ps FF
   * - ECO, common stage
     - stopped: 13 slew buffers, 36 cells resized and 4 pin swaps took setup to +0.1 ps, the hold repair then added 896 delay cells (none on a path that missed setup, so the trim swapped none), and the router, on the 1,920 nets of changed cells and pins, stopped in its first pass: ``[ERROR DRT-1231] Pin g_group\[0\].u_group.g_member\[2\].u_subbank.g_gather_word\[0\].g_pointer\[1\].pointer_q\[0\]$_DFF_P_/D does not have access point``
     - 2,602 s; 555 hold buffers, every net routed again; -57.7 ps after it
   * - ECO, the top's stage script
     - stopped in its detailed route: 14 slew buffers, 31 cells resized and 4 pin swaps took setup to -2.6 ps (group 2 member 3's head gate), and the hold repair, from -23.2 ps at FF, left -8.1 ps (group 2's macro read address) with no new delay cell on a failing setup path; the router stopped on the same DRT-1231, took the wires of 79 nets on 37 cells around that pin off and started again, and had 4,179 violations after its first pass and 533 after its second when the run was stopped, so the stage wrote no database
     - 
   * - final
     - not run
     - 87 s; -57.5 ps in the flow's mode, -30.4 ps in ``func``

Clock latency
-------------

Register latencies from the allocator's clock pin on the routed database and its extraction (before the ECO stage), one corner a session, read with ``mean_clock_arrival`` of the sign-off's SDC helper for the mean and each register's late and early arrival for the spans. The same probe on run alloc-clock's final database reads 275.2 ps, 296.5 ps and 357.3 ps at SS, as recorded there.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - alloc-closure2, routed, SS
     - alloc-closure2, routed, FF
     - alloc-clock, final, SS
     - alloc-clock, final, FF
   * - mean register latency
     - 267.6 ps
     - 156.2 ps
     - 275.2 ps
     - 161.0 ps
   * - earliest, late arrival
     - 263.6 ps
     - 151.0 ps
     - 271.4 ps
     - 153.8 ps
   * - latest, late arrival
     - 338.6 ps
     - 218.7 ps
     - 357.3 ps
     - 222.7 ps
   * - mean of late arrivals
     - 288.5 ps
     - 168.1 ps
     - 296.5 ps
     - 173.0 ps
   * - late tail (latest less that mean)
     - 50.1 ps
     - 50.6 ps
     - 60.8 ps
     - 49.7 ps
   * - early arrivals: mean, earliest, latest
     - 246.6, 226.0, 279.9 ps
     - 144.3, 130.2, 178.9 ps
     - 253.9, 231.5, 313.0 ps
     - 148.9, 132.7, 187.8 ps

The loop gates' registers no longer set the tail. The latest registers at SS are now the allocated bits of group 0 member 0 (337.5 to 338.6 ps), the next tail that run alloc-clock had named (345 ps there), and at FF the free addresses of group 1 member 0 (218.7 ps). Their cause was not read in this run, so the late tail misses its budget of 40 ps by about 10 ps.

Sign-off
--------

``signoff run signoff/corsica_alloc.toml`` was not run on this run's databases, so the figures of run alloc-clock's sign-off (setup -29.7 ps, output setup -0.9 ps in ``func`` and in ``shift``, one port register 51.3 ps after the mean against 44.45 ps) stand, and the new tree's effect on the port registers was not read at sign-off. On the routed extraction ``pointer_ready`` of group 3 member 3, the port register over the limit in run alloc-clock, clocks at 302.3 ps late and 262.5 ps early at SS, 282.4 ps midway or 14.8 ps after the mean (51.3 ps at sign-off in run alloc-clock), and that member's ``head_slot`` at 308.9 ps late (357.3 ps). The other port registers were not read.

Not run or not checked
----------------------

The bank and the top were not run, and flat timing, the port budgets and the project's target scripts were not run on this allocator. Hold repair on the global routes was not kept (GRT-0183 above), so the ECO stage still repairs most of the hold: the routed database misses hold by 23.2 ps at FF, nearly all at the macros' write data and read addresses, whose clock pins come about 47 ps after their registers at FF on the global routes. The flow's own ECO stage (``flow/common/eco.tcl`` with the allocator's settings) stopped on DRT-1231, and the ECO database of this run comes from the top's stage script, which the allocator's make target does not run. The late tail was not traced past the registers named above. The detailed route's V4 cut-spacing violation beside group 0's macro is a new miss, and the ECO stage keeps that net's routes unless it touched the net.
