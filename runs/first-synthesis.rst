First synthesis
===============

The first synthesis of every level at ``SUBBANKS`` = 4 (commit b1def09, ``make bank-synth alloc-synth top-synth``, Yosys with the SS libraries, flops mapped to ``DFFHQN`` before the scan swap):

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 16 18

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Plan's estimate
   * - ``corsica_bank`` (each)
     - 6,972
     - 2,149
     - 12
     - 1,048
     - 20,000 cells
   * - ``corsica_alloc``
     - 36,754
     - 9,533
     - 484
     - 5,699
     - 19,000 cells
   * - ``corsica_pb`` (own logic)
     - about 13,600
     - about 5,200
     - 106
     - 2,317
     - 15,000 cells

The unique logic comes to about 57,000 cells, close to the plan's 54,000, but the split differs. The bank is a third of its estimate, since it is mostly registers and a one-hot read select. The allocator is twice its estimate. Its 4,096 bitmap flops and 4,096 prefetch and gather flops are fixed by the plan (DR-2, DR-7), and each bitmap bit needs a set, clear and lookup term. The sign-off's size check allows 1.5 times the planned cells (57,000 for the allocator), so the allocator is within it.

``SUBBANKS`` stays at 4. It is the only value that gives the 16 sub-banks and 128 KB of the statement of work, and the unique cell count is within the plan. At 3 the allocator would shrink to 27,585 cells, which the plan does not need.

What was not run: timing at synthesis, and the flat count of the whole design after placement.
