alloc-loop-repeaters: repeaters on the allocation loop's long nets, tried to global route
==========================================================================================

On the allocator of run clean-build (commit 398774b), every one of the worst global-route paths starts at ``request[2]``: its ``INVx8`` at x = 17 um feeds a buffer that global placement left 19 um further on, which drives 83 um unbuffered to group 2's ``OA211x2`` gates at x = 108 to 120 um, and on to a loop clock gate's enable (-16.2 ps at SS). The other loop inputs' nets are short, since their gates stand in the loop's box at the pins.

The trial put a ``BUFx12f`` on every net after a loop input whose loads lie more than 80 um from its driver, after taking off the buffers already on such nets, at an even step toward the far loads and outside the free lists' columns, in the placement stage (a hook that only the allocator set). The span follows from the wire's delay on the sign-off path of run alloc-eco-reroute (about 74 ps beyond the gate over 92 um, against about 28 ps for the repeater). The global routes' parasitics give that wire less than half that delay (19.6 ps over 83 um), so by the flow's own estimate no loop net is long enough to gain. Four repeaters went in, at x = 48.5 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Allocator at SS, same netlist and global placement
     - committed flow
     - with the loop repeaters
   * - placement
     - +0.1 ps
     - +0.1 ps
   * - tree
     - -8.6 ps (TNS -45.5)
     - -5.7 ps (TNS -28.2)
   * - global route, after rounds 1 and 2
     - -18.1, -16.2 ps (TNS -104.1)
     - -35.6, -16.2 ps (TNS -98.7)
   * - hold at FF after the global route
     - -3.7 ps
     - -5.5 ps
   * - overflow
     - 0
     - 0

The request path from the inverter to the gate's output took 96.9 ps at the global route in the committed flow and 98.1 ps with the repeater. Two earlier forms were worse: with the existing buffer left on, the repeater added a stage (-39.1 ps), and a repeater under free list 0 had its output routed 11 um down and back (-21.4 ps). The change was not kept. Not run: detailed route, extraction, ECO and sign-off, which alone would show whether the routed wire's delay, larger than the global route's estimate, makes the repeater pay.
