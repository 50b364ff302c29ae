bank-keepout: the bank rebuilt by the committed flow, and V4 kept off its macros' pin edges
==========================================================================================

Run bank-guard's database is mixed (its global route from commit a967599's flow, the later stages from 705b077's). To see what the committed flow gives, the bank was built with ``make bank-final`` from an empty build folder in a checkout of commit e2f8a77, at 4 threads (run bank-rebuild below), and then again with the fix that its result called for (run bank-keepout).

bank-rebuild
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Figures
   * - floorplan to tree
     - 17 s, 59 s, 33 s, 44 s; the tree's mean register arrival 246.3 ps at SS (late mean 265.2 ps, 249.8 to 280.0 ps), skew 30.2 ps at SS and 23.9 ps at FF, 1,107 hold buffers (6.32% of 1,788.0 um2)
   * - global route
     - 1,042 s; setup -5.6 ps, hold +15.9 ps at SS and +3.9 ps at FF
   * - detailed route
     - 3,514 s; 1 violation left, an M4 short of ``net4220`` with sub-bank 3's low-half macro at (169.861, 57.072) um
   * - ECO
     - 4,362 s for 9 new or resized cells, every signal net routed again; setup -10.4 ps routed, -1.3 ps after the stage; 1 violation left, the same net's M4 short with the macro at (169.861, 70.416) um
   * - final
     - 44 s; setup -0.9 ps in the flow's mode

The short lies 0.28 um inside the macro's pin edge (x = 170.137 um, the macro turned R180), 2.3 um from the net's pin ``wd_in[34]``: the router ran the net's M4 into the strip between the pins and the macro's M4 obstruction. The allocator had the same short before its keep-out (run alloc-clock), and run bank-guard's route, by an older flow, had none. The run was not signed off, since its routing would fail.

bank-keepout
------------

The bank's floorplan now keeps V4 out of a 0.4 um strip inside each macro's pin edge, found from the side on which its pins lie, as the allocator's does, so the pins are met on M4 from the channel. On the floorplan the eight strips stand at the channel-facing edges (for example 169.737 to 170.137 um for sub-bank 3's low half).

Built from an empty build folder by ``make bank-final`` in a checkout of commit 881a669 with this change (committed as def8730), at 4 threads. Synthesis ran again, since the bank's settings changed, and gave the same netlist statistics; the tree and global route came out as in bank-rebuild.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Stage
     - bank-rebuild (e2f8a77)
     - bank-keepout (def8730)
   * - tree
     - mean 246.3 ps at SS, skew 30.2 ps, 1,107 hold buffers
     - the same
   * - global route
     - 1,042 s, setup -5.6 ps
     - 1,079 s, setup -5.6 ps
   * - detailed route
     - 3,514 s, 1 violation (M4 short at the pin edge)
     - 3,225 s, 0 violations
   * - ECO
     - 4,362 s, -1.3 ps, 1 violation (the same short)
     - 3,802 s, 8 new or resized cells, +2.1 ps, 0 violations
   * - final, flow's mode
     - -0.9 ps
     - +1.6 ps setup, hold +26.1 ps at SS and +5.7 ps at FF

Sign-off (``signoff run signoff/corsica_bank.toml -j 4`` in the run's checkout): SIGNOFF FAIL, 26 passed, open: the area goal. Routing passes with 0 violations, as do DRC, LVS, IR drop, clocks and the gate simulations. Setup misses by 0.9 ps at SS on 2 of 5,422 endpoints (1.1 ps in all), ``rst_n`` into ``gen_output[3].select_enable_q``, a path that the flow's final stage read at +1.6 ps. Cell area 1,653.9 um2, power 65.0 mW. The miss is not listed in signoff/pending, since the top is built on run bank-guard's bank, whose sign-off has no such miss; a listed row would fail that sign-off as a row under which nothing fails. It stays open for the bank's next build.
