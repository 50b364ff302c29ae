Runs
====

Each row is one run of the flow on a committed state. Times are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty. Before the clock tree is built the clocks are ideal and hold is not judged. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 9 9 8 9 7 12

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - first-placement
     - b1def09
     - ``corsica_bank``
     - placement
     - +4.1
     - 0
     - not run
     - not run
     - not run
     - 1,454
   * - first-placement
     - b1def09
     - ``corsica_alloc``
     - placement
     - -23.6
     - -29.8
     - not run
     - not run
     - not run
     - 6,515

Records of the runs that decided something:

* ``first-synthesis.rst``: cell counts of the first synthesis and the value of ``SUBBANKS``
* ``first-placement.rst``: the partitions' first placement, the allocator's outline and the allocation loop's pins
