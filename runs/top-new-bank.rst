Top on the bank's new outline
=============================

The top was rebuilt from synthesis on the bank of the run bank-route (207.990 x 123.12 um, every signal pin on M3) and on this session's allocator placement and clock tree, with the column channel at 9.990 um so that the east banks' origin stays on the 36 nm grid of the mirrored M3 pins. The tree was built by the stage of commit 9c6d6fa (clock gates sized by fanout, a driver at the clock pin for the H-tree). The RTL was that of commit 582a63e; the lane checks held until a reset (commit b415b70) came after synthesis and change no register. One run of 4 threads; the figures after the tree were read one corner a session.

::

  die 425.970 x 346.240 um, bank 207.990 x 123.120 um
  strip 100.000 um, bank pin zone 129.978 um, gap 166.014 um for the 156.000 um allocator
  worst slack max -0.03
  spread slow late 11.4 ps (u_alloc/clk 246.8, u_bank0/clk 236.0, u_bank1/clk 235.4, u_bank2/clk 236.1, u_bank3/clk 235.5)
  spread fast late 10.3 ps (u_alloc/clk 158.8, u_bank0/clk 169.1, u_bank1/clk 168.5, u_bank2/clk 169.2, u_bank3/clk 168.6)
  TARGET corsica_pb.tap_spread_ps 11.40 20.00 PASS
  hold buffers: 3149, 320.2 um2, 7.48% of 4282.9 um2 cell area

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Limit
   * - placed worst setup
     - -0.03 ps
     -
     - -45 ps
   * - mean ``clk`` register arrival, top
     - 485.5 ps
     - 296.5 ps
     - insertion 595 ps
   * - mean ``axi_clk`` register arrival
     - 470.7 ps
     - 287.6 ps
     - insertion 714 ps
   * - mean partition register arrival
     - 469.2 ps
     - 287.0 ps
     - insertion 595 ps
   * - worst setup after the tree
     - -108.9 ps
     - +67.2 ps
     - 0
   * - worst hold after the tree
     - +16.2 ps
     - +9.8 ps
     - 0

The worst setup paths after the tree run from ``scan_in`` ports into the banks' chains (``scan_in[2] -> u_bank1``, -110.4 ps in the stage's session): the ports take the tester's 40% budget at the core rate in the flow mode, and the wire from the south channel up to the banks' pin zones is long. In the sign-off's ``func`` mode ``scan_en`` is held at 0, so these paths are not timed there, but the flow repairs against them. Not run on this tree: global route, flat timing and the port budgets.

.. image:: corsica_pb_place.png
   :width: 480
