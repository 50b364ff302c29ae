top-route: the top's first detailed route, ECO, GDS and sign-off
================================================================

The top was rebuilt from its floorplan at commit 832be97 on the 16 um channel rows of top-read-combine, with two floorplan changes that the trial route of top-read-combine called for, and taken through detailed routing, the ECO stage, the final stage and its GDS, then signed off in full. The stages ran one at a time from their scripts (``LEVEL=corsica_pb THREADS=8 openroad ... flow/corsica_pb/STAGE.tcl``; 10 threads for the detailed route and the ECO), on the partitions' views of their tree stage (bank of 75d1a96, allocator of run alloc-tree, whose tree gives the same register latency as before within 0.5 ps).

Causes of the trial route's 306 violations
------------------------------------------

* The allocator's origin, (134.985, 139.120) um from centering, was 9 nm off the top's 48 nm M5 pitch in x and 4 nm off the M4 pitch in y, so its 194 M4 edge pins and its M5 clock pin lay between the top's tracks (DRT-0418 on 194 pins, and 194 shorts and spacing violations at its west and east edges). ``flow/corsica_pb/partitions.tcl`` now rounds the origin down to whole pitches: (134.976, 139.104) um. A check of the floorplan database (every partition pin and top pin against the track grids of its layer) then found every signal pin of the partitions and of the top on a track.
* The top's M5 strap pairs started 0.3 um from the west edge, so the M4 and M6 pads of their via stacks stood within spacing of the west edge's 0.5 um pins (109 violations at x < 20 um, VDD against ``ingress_data``). The pairs now start 4.8 um in (``flow/corsica_pb/pdn.tcl``), the only offsets on the 5.4 um pitch that also keep every pair out of the partitions' 1 um edge margins. The move put a pair over the channel's south pins (``rst_n`` directly under a VDD strap), so ``flow/corsica_pb/pins.tcl`` now gives those pins only slots at least 0.1 um clear of a pair. The same floorplan check found no pin within 0.1 um of a supply shape.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Stage
     - Time
     - Result (SS setup, hold at the corner named)
   * - floorplan
     - 23 s
     - allocator at (134.976, 139.104) um
   * - global placement, placement
     - 121 s, 258 s
     - placed setup +0.28 ps (ideal clocks)
   * - clock tree
     - 479 s
     - taps 5.3 ps apart at SS, 14.3 ps at FF (allocator branch with two delay cells); top registers at 447.2 ps against the partitions' 481.4 ps; setup -42.3 ps (TNS -3,581); hold +16.5 ps SS, +10.0 ps FF; 2,642 hold buffers, 6.44% of 4,168.7 um2
   * - global route
     - 962 s
     - overflow 0 after 15 rounds; after its repair -27.1 ps (TNS -140), hold -45.7 ps SS and -58.0 ps FF (TNS -1,954 ps, 281 endpoints, 144 of them at ``u_bank0/write_data``), the setup repair having removed 65 buffers
   * - detailed route
     - 2,770 s
     - 16,903 violations on the first pass, then 2,569, 1,483, 109, 30, 9, 2 and 0; no DRT-0418
   * - ECO (extracted)
     - 3,866 s
     - routed: -118.9 ps (TNS -11,961, 430 endpoints), hold -52.4 ps SS, -42.8 ps FF; 1,098 new or resized cells (365 hold buffers, 57 slew buffers, 1,220 resized); after it -106.6 ps (TNS -5,638), hold +21.6 ps SS, -17.7 ps FF (TNS -18.6); 17,415 violations on the reroute's first pass, 0 after nine
   * - final, GDS
     - 94 s, 32 s
     - 0 antenna nets; the channel's first row removed (below)

Where setup misses after routing
--------------------------------

Of the 430 endpoints that miss at SS on the routed database, 405 are the write data of the east banks (203 at ``u_bank1``, 202 at ``u_bank3``). The worst, ``u_bank3/write_data[123]`` at -118.9 ps::

    533.1  gen_ingress[0].u_ingress_lane.send_slot_q[1]/CLK   (launch, 86 ps after the top's mean of 447.2 ps)
    755.6  four buffers fan the slot select out to the data mux
    902.3  OA222x2, INVx4, BUFx24 (the mux at the west end)
   1282.1  u_bank3/write_data[123], after three BUFx6f over the strip (77.8, 52.0, 57.5 ps of wire)
   1163.2  required (bank clock 232.5 ps + 889 - 27 + the view's 68.7 ps setup)

The global route's estimate had this path at -27 ps; extracted, the three repeated spans across the strip cost about 90 ps more. The ECO stage only sizes and swaps on a routed database (``-skip_buffering``), and left it at -106.6 ps. The remaining misses are 25 top registers of the egress lanes.

The channel's first row
-----------------------

The column channel's rows reach the die's south edge, and the first row's VSS rail lies on it. pdngen dropped its vias to the M5 straps there (PDN-0195 at (210.0, 0.001) and (215.4, 0.001) um), and the first sign-off run failed ``grid`` on 57 pins of that row (53 fillers and its two edge cells) cut off VSS. The final stage (``flow/corsica_pb/final.tcl``) now removes a row on the die's south edge with its edge cells before the fill, and stops if a logic cell stands in it. The floorplan should leave that row out; that is not done yet.

Sign-off
--------

The bank's sign-off was run again first, since the read combine's keep (3210752) had changed the RTL that the top's bench reads: SIGNOFF PASS, with the figures of bank-signoff. The top's full run (``signoff run signoff/corsica_pb.toml --record``, on the views of the partitions' final databases) ended ``SIGNOFF FAIL corsica_pb``: 21 checks passed, crossings open, and ir, drc, lvs, slack, clocks, electrical and levels failed. Its report lines (build/signoff/corsica_pb):

::

    fail setup/func/SS: -0.11356 ns (at least 0), gen_ingress[0].u_ingress_lane.send_slot_q[0]$_DFF_P_/QN to u_bank3/write_data[249]; 268 of 15015 endpoints miss, by 6.256 ns in all
    fail hold/func/FF: -0.023981 ns (at least 0), ingress_valid[0] to gen_ingress[0].u_ingress_lane.waited_event$_SDFF_PN0_/D; 3 of 15013 endpoints miss
    fail slew/func/SS: 14 pins over; worst place11520/Y 0.3743 ns (at most 0.32)
    fail port_buffers: 69 ports meet logic with no buffer or pad between: handle_id[0], ...
    fail port_skew/func/SS/clk: 0.13434 ns (at most 0.04445), u_read_combine.read_valid_q[0]$_SDFF_PN0_/CLK at 0.6396, mean 0.5052; 13 of 4383 port registers over
    fail slew/func/TT: 274.18 ps (at most 60), gen_egress[0].u_egress_lane.head_handle_q[2]$_DFF_P_/CLK; 50 of 5225 pins over
    fail rule/M6.W.2: 754 of 'Max. vertical width of M6 : 640nm' at (80.40, 131.25) in corsica_pb, ...
    fail rule/V3.S.1: 1 of 'Min. spacing between V3 instances on parallel M4 tracks, ...' at (260.31, 139.40) in corsica_pb
    fail shorts: 2 shorts: axi_clk_phase to axi_rst_n to s_axi_araddr[11] to s_axi_awaddr[10], free_handle[13] to free_handle[30] to net11762 to net13319
    fail drop/VDD: 126.65 % (at most 2), 798 mV at place7888 (425.574, 238.41)
    fail corsica_alloc: build/signoff/corsica_alloc/report.json says FAIL
    fail reset/rst_n: ... stage 1 of 2 (u_reset_control.u_core_sync.gen_copy[0].first_q) must feed one flip-flop of its own clock and nothing else, and feeds ... and 11 more

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, placement, grid (after the first row's removal), macros, routing, power (335.14 mW), parasitics, corners, sdc, constrained, exceptions and goals. The drc deck ran on 319 of the die's 1,591 windows.

What each miss comes from, as far as it was read:

* Setup: the east banks' write data (above). Flat timing shows more of it: ``net8674``, one ``BUFx24`` that drives ``write_data[174]`` of both east banks, carries 98.5 fF and about 10 kohm of wire, and reaches the bank's first cell at 1,245 ps of slew. The partitions' views carry no transition limit on their pins, so the top's repair never saw that slew.
* Hold: three input paths of ``ingress_valid[0]``, which the ECO stage's hold repair left (RSZ-0064).
* Port buffers: the top's flow buffers none of its ports; the partitions' placement stages do.
* Clocks: the east end's register tree (``u_read_combine.read_valid_q[0]`` at 639.6 ps against a mean of 505.2 ps) and one leaf of the egress lanes at 274 ps of clock slew at TT.
* M6.W.2: the M6 pads of the M5-to-M8 via stacks under the 1.6 um M8 straps stand 1.6 um tall, against M6's 640 nm maximum width (markers 5.4 um apart, the M5 strap pitch). The floorplan database holds 3,727 such pads, 0.054 x 1.574 um each; the deck's 754 markers come from the fifth of the windows that it ran on.
* Shorts: the top's partition blockages stop 1 um inside each outline, so that pins stay reachable, and the placed abstracts show no wires there; the router used that margin over the partitions' own wires. ``net11762`` runs 66 um on M2 at y = 139.545 um, 0.44 um inside the allocator's south edge, and the south-edge register bus nets run along u_bank3's edge.
* IR: the first run fed each rail over its 14 or 15 M8 pin shapes at the die's edge, which is not the specification's feed model. scripts/power_sources.py now writes feed points on the M9 straps under 16 um pads on the 50 um bump grids (448 points on 56 bumps a rail) into the configuration; with them a run of power and ir alone (``--only power,ir``, its own output folder) read 6.90% on VDD at u_bank1 (322.0, 302.7) um and 5.26% on VSS at u_bank2 (103.8, 61.6) um, against 2%, and ``scripts/targets/ir_drop.py`` adds the allocator's 0.44% to 7.34% (FAIL). Where along the path from the M8 straps into the banks' M5 pins the drop arises was not read.
* Levels: the allocator's own run failed (alloc-tree).
* Crossings: synthesis merged the 14 first stages of ``rst_n``'s synchronizer copies into one flop, since ``first_q`` has no keep while ``second_q`` has; listed in signoff/pending; the keep is made in commit 0782cb7, after this run.

Project checks
--------------

On the final databases and the sign-off runs' netlists and SPEF (``make flat-timing``; the target scripts one by one):

::

    TARGET corsica_bank.slvt_pct 0.11 32.00 PASS
    TARGET corsica_alloc.slvt_pct 8.40 32.00 PASS
    TARGET corsica_pb.slvt_pct 19.70 32.00 PASS
    TARGET corsica_bank.hold_buffer_area_pct 8.31 10.00 PASS
    TARGET corsica_alloc.hold_buffer_area_pct 6.00 10.00 PASS
    TARGET corsica_pb.hold_buffer_area_pct 7.45 10.00 PASS
    TARGET corsica_bank.utilization_pct 50.52 52.25..57.75 FAIL
    TARGET corsica_alloc.utilization_pct 58.93 53.20..58.80 FAIL
    TARGET corsica_pb.channel_width_um 16.02 10.00 FAIL
    TARGET corsica_pb.tap_spread_ps 15.90 20.00 PASS
    TARGET clk.insertion_delay_ps 679.14 595.00 FAIL
    TARGET axi_clk.insertion_delay_ps 584.47 714.00 PASS
    TARGET flop_skew_ps 177.64 100.00 FAIL
    TARGET u_alloc.port_budget_margin_ps -217.05 0.00 FAIL
    TARGET u_bank0.port_budget_margin_ps -313.05 0.00 FAIL
    TARGET u_bank1.port_budget_margin_ps -368.88 0.00 FAIL
    TARGET u_bank2.port_budget_margin_ps -173.20 0.00 FAIL
    TARGET u_bank3.port_budget_margin_ps -439.12 0.00 FAIL
    TARGET ir_drop_top_and_partition_pct 7.34 3.00 FAIL

Flat timing reads 961 drivers without parasitics at each corner (unread AXI inputs and others), gives -497.7 ps of setup at SS (TNS -77,184 ps) and -8.7 ps of hold at FF, and every hold path between neighbouring partitions (allocator to each bank) is at least 166.7 ps positive. The tap spread is the tree stage's estimate; on the routed clock pins flat timing gives 229.4 to 251.7 ps for the banks and 240.3 ps for the allocator at SS. The worst port budgets are ``write_data[174]`` of u_bank3 and u_bank1 (the net above), the allocator's ``write_subbank[14]`` output and the banks' ``scan_in[0]`` in func mode. The scan shift simulation (``make scan-shift``) passed on the final netlists of all three levels: 2, 8 and 20 chains.

What the next pass needs
------------------------

* RTL: the keep on the synchronizer's first stage, made in commit 0782cb7 (the top's synthesis then has 14 first stages; design, bench and coverage pass).
* Floorplan and grid: the channel's first row left out, M8 straps that leave M6 pads within its maximum width, partition blockages that reach the outline except at the pins (or abstracts of the routed partitions).
* Timing: transition limits on the partitions' pins in the top's flow, so that repair buffers the nets into them; the slot muxes of the east banks' write data nearer the strip's middle; port buffers at the top; the top's tree balanced to the partitions' final views.
* The allocator's misses of alloc-tree.
