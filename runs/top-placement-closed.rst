Top placement within the placement limit
========================================

The top was placed three times on the abstracts of the partitions' placed databases (commit 4a4deb4's partitions, unchanged RTL, rebuilt in this run), each time after an RTL or flow change that the previous run's paths called for. Each run used 4 threads. The partitions' figures are those of their own placement on the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``corsica_bank``
     - ``corsica_alloc``
     - ``corsica_pb``
   * - worst slack, TNS (SS, placed)
     - +5.5 ps, 0
     - +0.2 ps, 0
     - -2.3 ps, -3.7 ps
   * - cells after placement
     - see runs table
     - see runs table
     - 24,493 instances after repair, taps included (13,315 cells from synthesis)
   * - utilization
     - 52.4%
     - 59.3%
     - 81% (partitions included)

First run (commit c082430)
--------------------------

The egress head select was decoded after the head register, the core reset synchronizer's second stage was copied for the divider and for each ingress lane's request, and ``axi_clk_phase`` got its own toggle register. Synthesis merged the copies back into one register until the keep attribute was carried from the wires to the registers (``setattr`` ahead of ``synth``).

::

  worst slack max -241.51
  u_alloc/read_set*        arrival  378.2 ps, budget 300 ps, margin  -78.2 ps
  -241.5 s_axi_araddr[4] -> s_axi_rdata[17]$_DFF_P_
  -103.7 u_reset_control.u_core_sync.gen_copy[0].second_q$_DFF_P_ -> gen_egress[1].u_egress_lane.ready_q$_SDFF_PN0_
  -34.8 egress_valid[3] -> gen_egress[3].u_egress_lane.u_tail_gate.u_icg

``axi_clk_phase`` and ``request`` were gone from the list. Four causes were left. The decode in R1 cost the read set 95 ps, the egress lanes still took the shared reset copy, the holding buffer's gate enables still waited for ``egress_valid``, and the register read multiplexer started at the ``s_axi_araddr`` pins, which arrive at 890 ps of the 1,778 ps bus cycle.

Second run (commit 0f33183)
---------------------------

The head and tail registers now load in every cycle in which they are free, with the valid flags saying whether they hold a handle. The head keeps its decoded sub-bank in a register again (``head_code_q``), masked by the valid flag after it. Each egress lane has its own reset copy, and the read address is registered in the cycle before ``s_axi_arready`` rises, which AXI4-Lite allows because the address must stay stable until the handshake.

::

  worst slack max -99.6
  u_alloc/read_set*        arrival  283.7 ps, budget 300 ps, margin   16.3 ps (u_alloc/read_set[4])
  u_alloc/request*         arrival  589.2 ps, budget 600 ps, margin   10.8 ps (u_alloc/request[0])
  u_alloc/available*       arrival  486.8 ps, budget 530 ps, margin   43.2 ps (u_alloc/available[1])
  gen_egress[2].u_egress_lane.head_code_q[7]$_DFF_P_/D  831.7  931.3  -99.6 (VIOLATED)

The worst path was ``egress_handle[35]`` across the strip into ``head_code_q`` through an ``AO21x1`` that took 149 ps. The top's placement stage ran only electrical repair, unlike the partitions'.

Third run (commit df5a1fd)
--------------------------

Setup repair runs on the legal placement, followed by legalization.

::

  worst slack max -2.3
  tns max -3.7
  -2.3 egress_handle[20] -> gen_egress[1].u_egress_lane.head_code_q[14]$_DFF_P_
  -0.7 egress_handle[44] -> gen_egress[3].u_egress_lane.head_code_q[8]$_DFF_P_

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - top-real-abstracts
     - first run
     - third run
   * - worst slack
     - -383.8 ps
     - -241.5 ps
     - -2.3 ps
   * - TNS
     - -47,171 ps
     - -1,705 ps
     - -3.7 ps
   * - ``read_set`` arrival (300 ps)
     - 123.9 ps
     - 378.2 ps
     - 283.7 ps
   * - ``request`` arrival (600 ps)
     - 626.0 ps
     - 582.6 ps
     - 589.2 ps
   * - ``available`` arrival (530 ps)
     - 330.0 ps
     - 582.2 ps
     - 486.8 ps

.. image:: corsica_pb_place.png
   :width: 480

Left open: two slew misses on repeaters planned across the strip (``load_slew21653/A``, 513 ps against 320 ps), which the clock-tree stage's repair must take. The partitions' placement pictures are ``corsica_bank_place.png`` and ``corsica_alloc_place.png``. Not run here: the clock tree, global route and hold at the top.
