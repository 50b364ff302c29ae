alloc-wirecap: the allocator with its wires capped at 60 um, stopped in its global route
=========================================================================================

The worst setup path of run alloc-eco-reroute runs from the loop's ``request[2]`` pin on the west edge (x = 0) through its input buffer to an ``INVx8`` at x = 16.4 um, which drives 92 um of wire unbuffered to four loads at x = 108 um beside group 2, and on to group 2 member 3's head gate at x = 135.6 um. The placement's and global route's electrical repair only meets the slew limit, which such a wire does not break. Commit e99f772 capped the allocator's wires at 60 um in both repairs (``max_wire_length``, applied by the common stages only where a level sets it) and gave the free lists' clock pins ``BUFx12`` leaves instead of ``BUFx4``. The allocator was built from synthesis by ``make alloc-final`` in a checkout of that commit at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Figures
   * - placement
     - 93 s; 374 buffers in 322 nets from the electrical repair; worst setup +0.7 ps in both modes
   * - tree
     - 328 s; setup +1.3 ps, hold +21.0 ps at SS and +5.6 ps at FF; mean register arrival 260.4 ps at SS (late mean 280.6 ps), skew 47.3 ps; the free lists' clock pins at 252.5 to 256.0 ps, 19.9 to 29.3 ps ahead of the registers that feed them (run alloc-eco-reroute's routed database: 247.0 to 294.4 ps)
   * - global route
     - first route 43 gcells over capacity, at y = 57 um over x = 70 to 86 um, where the free lists' lower corners leave no horizontal track (nets ``_15597_`` and group 0 member 0's ``read_data[16]``). The first repair round buffered 281 nets for the wire cap and took setup from -205.9 to -15.7 ps, and the incremental route after it ran 50 minutes on one thread without ending. The run was stopped.

Run alloc-clock's notes record the same hazard: with its first route 23 gcells over, the incremental route had not ended after 28 minutes, and the allocator's layers keep a fifth of their tracks since then. The wire cap's buffers tipped the free lists' corners over again. The settings of e99f772 for the allocator are taken back (the common stages keep the ``max_wire_length`` hook, which no level sets), so the allocator's flow is that of run alloc-eco-reroute. Not run: detailed route, ECO and sign-off.
