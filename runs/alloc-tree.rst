alloc-tree: the allocator's tree settings taken into the flow and run to sign-off
=================================================================================

The three settings that alloc-closure had judged only at the tree went into ``flow/corsica_alloc/settings.tcl`` at commit 0785998: leaves of at most 16 registers within 30 um, ``ICGx5_ASAP7_75t_SL`` loop gates, and a macro lead of 30 ps. The allocator was then built from synthesis to GDS with ``make alloc-final`` at 4 threads (the netlist is the same as before; every stage reran because the settings file is an input of each) and signed off in full with ``signoff run signoff/corsica_alloc.toml --record``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Stage
     - Time
     - Result (SS setup, FF hold unless named)
   * - clock tree
     - 404 s
     - skew 59.6 ps SS, 32.6 ps FF (alloc-closure's trial read 49.8 ps); setup -13.9 ps (TNS -60.1); hold +11.1 ps SS, +7.7 ps FF; 4,096 hold buffers, 5.58% of 7,493.6 um2
   * - global route
     - 464 s
     - overflow 0; setup -104.7 ps (TNS -8,270); hold -29.0 ps SS, -32.6 ps FF
   * - detailed route
     - 3,003 s
     - 25,675 violations on the first pass, 0 after 15 passes
   * - ECO (extracted)
     - 3,354 s
     - routed -132.8 ps (TNS -9,254); 542 new or resized cells; after it -134.8 ps (TNS -1,587), hold +25.3 ps SS, +9.2 ps FF; 0 router violations
   * - final
     - 108 s
     - 0 antenna nets; the flow's own final timing equals the ECO's

Sign-off
--------

``SIGNOFF FAIL corsica_alloc``: 23 checks passed; routing and slack failed on items that were not pending; clocks and electrical open. Report lines (build/signoff/corsica_alloc, figures written to runs/signoff.csv):

::

    fail setup/func/SS: -0.12703 ns (at least 0), read_set[15] to g_group[3].u_group.last_member[0]$_SDFF_PP0_/D; 60 of 19950 endpoints miss, by 1.397 ns in all
    fail output_setup/func/SS: -0.004697 ns (at least 0), write_address[13]$_DFF_P_/QN to write_address[13]; 9 of 104 endpoints miss, by 0.02708 ns in all
    fail output_setup/shift/SS: -0.004139 ns (at least 0), read_set[5] to available[1]; 1 of 104 endpoints miss, by 0.004139 ns in all
    fail slew/func/SS: 16 pins over; worst place5130/A 0.3979 ns (at most 0.32)
    fail slew/func/TT: 75.875 ps (at most 60), g_group[3].u_group.g_member[3].u_subbank.gather_count[0]$_SDFFE_PP0P_/CLK; 2 of 9565 pins over
    fail rules/Corner_Spacing/M3: 1 ... arrival_word[33] and ... read_data[16] at 141.291 47.316 um

Against alloc-signoff (the settings before):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - alloc-signoff
     - alloc-tree
   * - setup at SS
     - -60.5 ps, 87 endpoints
     - -127.0 ps, 60 endpoints (1.397 ns in all)
   * - output setup at SS
     - -22.0 ps, 66 of 104
     - -4.7 ps, 9 of 104; shift mode -4.1 ps, 1
   * - slew at SS
     - 10 pins, 415 ps
     - 16 pins, 398 ps
   * - clock slew at TT
     - 106 pins, 260 ps
     - 2 pins, 75.9 ps
   * - routing rules
     - pass
     - 1 corner spacing on M3
   * - power
     - 39.54 mW
     - 39.54 mW

The clock slew and the output ports improved as the trial at the tree had suggested. The worst setup path is new: ``read_set[15]`` arrives at the port at 300 ps after a reference of 363 ps, and its last two stages, a cloned ``BUFx4`` into a ``NOR2x1`` that drives 16 fF at 275 ps of slew, take 333 ps to ``last_member[0]`` of group 3. The corner spacing on M3 was not among the router's violations after the ECO stage. All six items stand in signoff/pending with these figures.

Clock latency of the views
--------------------------

The top balanced its tree to views of the allocator's tree stage: mean register arrival 261.1 ps at SS and 162.5 ps at FF (this run's tree, within 0.5 ps of the tree the top was built on). The final database, on its extracted parasitics, gives 306.3 ps and 193.4 ps (``build/corsica_pb/abstracts/final/corsica_alloc_clock.tcl``). The bank moved only from 224.8 to 226.6 ps. The cause was not traced; one candidate is that the allocator's tree runs without a non-default rule (``-apply_ndr none``) while the tree stage estimates its wires at M5's resistance. Either way the allocator's registers are therefore about 45 ps later at SS than the top's tree assumed; the top's next tree must balance to the final views.

Not run
-------

No trial took the ECO stage further on the worst path, and the routing rule miss was not repaired.
