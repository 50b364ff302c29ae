alloc-keepout-cut: the allocator's V4 cut beside a pin-edge keep-out
====================================================================

The allocator of run clean-build failed sign-off's routing check on one V4 cut of ``net3634`` (from ``place3635`` to free list 0's ``wdata_in[5]``):

.. code-block:: text

   fail rules/Lef58CutSpacingTable/V4: 1 in .../routing/violations.txt: net3634 and obstruction: at 71.988 60.972 um

Cause
-----

The net's wires were read from the final database with OpenROAD's Python ``odb.dbWireDecoder``. The ECO stage, which routes every net again, ran the net north on M5 along the first track outside the macro's east edge (x = 72.012 um) and dropped to M4 there with a ``VIA45`` at (72.012, 60.972) um. That cut spans x = 72.000 to 72.024 um, 24 nm from the V4 keep-out strip that the floorplan puts inside each macro's pin edge (71.576 to 71.976 um, ``flow/common/pin_edge_keepout.tcl``), where the tech LEF's V4 spacing table asks 34 nm (its ``DEFAULT``). In the detailed route before the ECO the same net ran on M5 at x = 72.3 um and had no violation. The final stage's two rounds of routing again (the net alone, then the 644 nets on the cells within 5 um) left the same cut.

Fix
---

The final stage (``flow/common/final.tcl``) now reads each ``Lef58CutSpacingTable`` violation on V4 that names an obstruction, adds a copy of that V4 obstruction grown by 34 nm on every side while it routes again, and removes the copy before the database is written, so that the written database holds only the floorplan's obstructions. The trigger matches no violation of the bank (its ECO report holds an M4 short and a V4 cut short), and the bank's final stage, run again on this commit, wrote a database identical byte for byte to that of run clean-build (same SHA-256).

Results
-------

A trial in a scratch copy at 3 threads and the make run at the flow's 4 threads gave the same counts: round 1 routed the net alone again, round 2 the 612 nets on the cells within 5 um. In the make run's database the net runs on M5 at x = 72.060 and 72.252 um, 72 nm and more from the strip. The router's own report after round 2 still lists 3 violations on that net (the M2 short with ``net3657`` at (47.871, 56.538) um, and a V4 spacing and a V4 cut short at (72.000, 65.712) um against the grown copy); the written wires hold no V4 at that place, and sign-off's routing check found none of them. The report's entries were not traced further.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Allocator
     - run clean-build
     - this run
   * - final stage, setup at SS
     - -21.1 ps (TNS -181.4)
     - -21.3 ps (TNS -181.2)
   * - final stage, hold at FF
     - +8.2 ps
     - +8.2 ps
   * - sign-off's routing check
     - FAIL, 1 V4 cut
     - PASS
   * - sign-off
     - SIGNOFF FAIL (routing; setup listed)
     - SIGNOFF OPEN (setup listed)
   * - sign-off setup at SS
     - -23.1 ps, 19 endpoints
     - -24.8 ps, 22 endpoints
   * - sign-off hold
     - +8.2 ps
     - +8.2 ps
   * - cell area
     - 7,116.1 um2
     - 7,116.1 um2

``signoff run signoff/corsica_alloc.toml --record -j 4``: SIGNOFF OPEN, 27 passed, slack open on the listed setup miss (``request[2]`` into group 2's loop gate clones, the path of run clean-build), whose row in signoff/pending now gives this run's figure. The routing row is removed.

The top
-------

The new final database moves the allocator's mean register arrival, which the top's tree reads from the partition's built views, from 249.0 to 249.1 ps at SS and from 149.6 to 149.7 ps at FF (the views written again in a scratch folder). The top's tree and later stages of run clean-build were built on 249.0 and 149.6 ps; its final stage, GDS and final views were run on this commit with ``make -o build/corsica_pb/5_3_eco.odb top-final top-final-views``, so the top's stream merges this allocator while its tree is not rebuilt for the 0.1 ps. A plain ``make`` on this commit rebuilds the top from its tree.
