alloc-eco-reroute: the allocator of run alloc-closure2 through the ECO and final stages
=======================================================================================

The routed allocator of run alloc-closure2 (tree, global and detailed route of commit 347096d, setup -15.5 ps at SS and hold -23.2 ps at FF on its extraction) was taken through the ECO stage twice, then the final stage and sign-off, at 4 threads, with the stage scripts run one after another as the Makefile runs them (make would have placed the allocator again, as run alloc-closure2 explains).

ECO with the unchanged nets kept
--------------------------------

Commit e2f8a77 (``eco_reroute_all 0``, the hold trim, and the router's retry for pin access, which moved to flow/common/eco_retry.tcl). The repairs made or resized 945 cells and changed the pins of 891 routed nets, and 1,920 nets were routed again. The router stopped twice on a pin without an access point and the retry cleared the cells around it::

   eco: no access point on g_group\[0\]...g_pointer\[1\].pointer_q\[0\]$_DFF_P_/D; wires of 79 nets on 37 cells around it removed
   eco: no access point on g_group\[2\]...free_count\[6\]$_SDFF_PP0_/SE; wires of 59 nets on 33 cells around it removed

After that the router reached 539 violations in its 12th pass and was still at 539 in its 64th (189 shorts, 202 end-of-line keep-outs, 74 metal spacings and 74 others), most of them signal wires against VDD and VSS on M3 and M4 across the die. The stage ended at -100.0 ps of setup in the flow's mode. The cause was not found. The setting was changed back to routing every signal net again (commit 9a24dd5).

ECO with every net routed again
-------------------------------

Commit 9a24dd5: 2,783 s, 0 router violations. The flow's mode read -88.4 ps after the stage, on ``scan_en`` paths that run through a hold buffer (``HB4xp67``, 180 ps) at the root of the scan enable's fanout. That enable is free only in the flow's mode; sign-off holds it in both modes.

Sign-off
--------

``signoff run signoff/corsica_alloc.toml`` on the final database, in a checkout of commit 74ce5e1 (the allocator's flow files there are those of 9a24dd5): SIGNOFF FAIL, 25 passed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - alloc-eco-reroute
     - alloc-clock
   * - setup, ``func`` at SS
     - -28.8 ps, 26 endpoints
     - -29.7 ps, 21 endpoints
   * - hold at FF
     - -0.4 ps, one endpoint (``request[0]`` into group 0's ``write_valid``)
     - +7.3 ps
   * - output setup
     - -1.5 ps (``read_set[7]`` to ``available[3]``)
     - -0.9 ps
   * - port-register skew
     - 43.5 ps at FF, passes
     - 51.3 ps at SS
   * - clock slew at TT
     - 28.0 ps
     - under 60 ps
   * - IR drop
     - 0.33% VDD, 0.32% VSS
     - 0.36% (run second-closure)
   * - cell area
     - 7,158.9 um2
     - 7,110.9 um2

The worst path is the loop's ``request[2]`` into group 2 member 3's head gate, as before. Its ``OA211x2`` takes 109.2 ps with the wire from the request's ``INVx8``, which drives 24.8 fF to four groups across the allocator. The path had -1.4 ps at the global route and -15.5 ps once routed, and the ECO stage's sizing cannot rebuffer it. The run's database is not the allocator that run top-end-to-end reads: that top was built on run alloc-clock's allocator.

Macro clock
-----------

A probe on the routed database (one corner a session, the routed extraction) read the free-list macros' clock pins at 247.0 to 294.4 ps at SS and 136.4 to 178.4 ps at FF, against a register mean of 288.5 and 168.1 ps. Each macro clock pin has a ``BUFx4`` of its own, which drives the pin's 25 fF in 68 to 82 ps at SS with 86 ps of slew. The chain's last buffer feeds all eight leaf buffers on one net, and group 2's leaves see its edge 32 ps after group 3's. At FF group 2's macro therefore clocks 37 ps after the pointer register that launches its write data, which with the macro's 50 ps hold time gave the -23.2 ps before the ECO stage. The macro branch was not changed in this run.

Not run: flat timing at the top with this allocator, the scan shift simulation and the reset simulation.
