Bank partition: global route, detailed route and GDS
====================================================

``corsica_bank`` was taken from its clock tree through global route, detailed route, the final stage and GDS, and the sign-off configuration ``signoff/corsica_bank.toml`` was run in full on the result, both modes included. The flow ran at 4 threads, from commit e3049e3 through global route and from commit 8d8612e for the detailed route and the final stage, whose scripts it fixed. Global-route probes of three passes, on copies of the flow with one setting changed, judged each idea before the flow was run. The overflow figures of a probe are from its third pass, so they are higher than those of the stage's 50 passes.

Cause
-----

The logic band below the macro row is the only place where a net can run east or west, because the macros block M1 to M4 and M5 is vertical. On the placed bank of the first run, up to 1,316 nets crossed a cut under the macros (counted by the extent of each net's pins), against about 820 horizontal tracks of M2 and M4 in the 34.6 um band at the adjustments of 0.5 and 0.4. The pins caused most of it. Each lane's 256 read data pins stood together, so every macro output ran to four lanes spread over the whole pin zone, and the write data of each sub-bank stood in its own quarter of the zone, away from its channel.

The congestion map showed a second cause above the band. The placer had put the write data registers and their hold buffers into the channels, those of sub-bank 3 into channel 2, and the router then crossed the macros with their nets, where no horizontal track is free.

With both fixed, the remaining overflow sat at the west side of the channel mouths of sub-banks 1 and 2, where the 512 nets of a pair turn west into a band that already carries the outputs of the sub-banks east of it. At the team's adjustments of 0.5 on M2 and 0.4 on M4, a taller band cleared it only slowly:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 18 20

   * - Probe (three passes, after the tree)
     - Height
     - Band
     - Adjustment M2 / M4
     - Overflow
   * - first run: lane order, M3 and M5 pins
     - 120 um
     - 34.6 um
     - 0.5 / 0.4
     - 62,772
   * - pins by destination, M3 only
     - 120.21 um
     - 34.8 um
     - 0.5 / 0.4
     - 36,558
   * - and a soft blockage over the macro row
     - 120.21 um
     - 34.8 um
     - 0.5 / 0.4
     - 12,215
   * - the same
     - 123.12 um
     - 37.7 um
     - 0.5 / 0.4
     - 6,341
   * - the same
     - 126.15 um
     - 40.8 um
     - 0.5 / 0.4
     - 4,277
   * - the same
     - 129.06 um
     - 43.7 um
     - 0.5 / 0.4
     - 3,066
   * - the same
     - 123.12 um
     - 37.7 um
     - 0.35 / 0.3
     - 818
   * - the same
     - 120.21 um
     - 34.8 um
     - 0.25 / 0.25
     - 580
   * - placement density 0.35 in place of 0.60
     - 123.12 um
     - 37.7 um
     - 0.5 / 0.4
     - 12,594

Spreading the cells (the last row) doubled the overflow, since it lengthened every net. The whole stage of 50 passes at 124.26 and 126.15 um with the adjustments of 0.5 and 0.4 was stopped after 45 minutes, still overflowing in its second round, and at 120.21 um with 0.25 after 18 minutes, in its second round. At 123.12 um and 0.25 it ended with an overflow of 3, at the mouth of channel 1.

Fix
---

* Pins are ordered by where their nets run in the band (``flow/corsica_bank/pins.tcl``). Each write data pin takes the x of the macro edge that its bit enters, and the four lanes' read data pins of one bit stand together, so one AND-OR per bit gathers the four sub-banks and each macro output crosses the band once. The read groups stand west of sub-bank 1, where only sub-bank 0's outputs run east to them. The crossing count of a cut fell from 1,316 to about 900.
* A soft blockage over the whole macro row keeps global placement in the band (``flow/corsica_bank/macros.tcl``).
* The band is 37.8 um high and the outline 123.12 um. At a cut under the macros about 900 nets cross, against 1,627 horizontal tracks of M2 (six free tracks a row) and M4, 1,220 at the adjustment of 0.25, so 74% are used. The M2 and M4 adjustments return to the platform's 0.25, the value of the vertical layers. The band's cells fill about a quarter of its rows, so their pins take little of M2, and the detailed route below bore the adjustment out.
* The macros are turned over, R180 and MX. Upright, their clock pins lay at the north end of the channels, and at global route the macros' clock arrived 67 ps after their registers' at FF, so the macros' write data inputs failed hold at FF by up to 47.5 ps (TNS -8,075 ps). Turned over, the clock, address and enable pins face the band and the macros lead their registers by 59 ps at SS.
* In the clock tree stage, each channel's two macro clock buffers hang on a driver of their own (``macro_channel_drivers``), and the scan chains take the flops of one clock net at a time (``scan_by_clock``), because the bit order put neighbouring output registers on different lanes' clock gates and the shift paths between them needed 528 hold buffers. Both options are set by the bank alone. The hold margin is 6 ps.

Global route of the stage, from its log::

    Total          1586873        558036           35.17%             0 /  0 /  0
    grt corsica_bank: overflow 0
    slow: setup worst -18.9 ps, tns -18.9 ps; hold worst 15.8 ps, tns 0.0 ps
    fast: setup worst 60.8 ps, tns 0.0 ps; hold worst 4.8 ps, tns 0.0 ps

The congestion map and the layout picture are ``corsica_bank_congestion.png`` and ``corsica_bank_grt.png`` (``make runs-bank-pictures``).

Outline and pin layer
---------------------

A copy placed MY or R180 at an x origin X puts a pin that lies at x from the bank's west edge at X + W - x. The bank's pins are on its own M3 tracks, x = 0.009 + 0.036 k um, and the top's tracks have the same offset and pitch. With X a multiple of 36 nm, the mirrored pin is on a track when W - 0.009 - 0.036 k = 0.009 + 0.036 m, that is when W = 0.018 + 0.036 n. The nearest width to 208 um is n = 5,777, 207.990 um. On M5 (offset 12 nm, pitch 48 nm) the rule gives W = 0.024 + 0.048 n. Pins on both layers cannot meet both rules, since W would be 6 nm off a multiple of 12 nm in the one and on one in the other. M3 was taken because 2,138 signal pins and the clock on 129 um need 1.65 tracks a pin there but 1.24 on M5, where the bank's own supply straps and the top's straps in the strip also stand. MX keeps x, so an MX copy whose origin is a multiple of 36 nm keeps its pins on track too. At the top every bank origin must be a multiple of 36 nm, and the east column is flush with the die edge, so the die's width must be 18 nm more than a multiple of 36 nm: 425.970 um, with 9.990 um between the columns (the channel may not exceed 10 um), in place of 426 um.

The pins lie on a vertical layer, so the height does not bear on their tracks. It is a whole number of rows, 2 x 1.08 + 448 x 0.27 = 123.12 um, which leaves the macros 0.24 um below the core's north edge as before. The top's die becomes 2 x 123.12 + 100 = 346.24 um high, 6.24 um more than planned.

All 2,139 pins were checked on the floorplan database: each lies on an M3 track, and so does its mirror W - x.

Detailed route and final stage
------------------------------

The detailed route had not run before. It stopped at once on ``-bottom_routing_layer``, which this OpenROAD no longer accepts (DRT-0509), and now takes its layers from ``set_routing_layers``. It then converged in 34 passes and 41 minutes:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10 10

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 7 to 33
     - 34
   * - Violations
     - 7,627
     - 2,385
     - 1,964
     - 189
     - 39
     - 31
     - 4 to 7
     - 0

The final stage adds an antenna check (the ASAP7 technology LEF states no rule, so it finds nothing and no diode is placed). The first sign-off run found that the final netlist would not read, because the tree stage gives each macro clock buffer and its net one name (``clk_macro_chain_0``), which Verilog readers refuse. The final stage now renames such nets. The GDS streamed without change.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (clock tree of this session)
     - After
   * - outline
     - 208 x 120 um
     - 207.990 x 123.12 um
   * - signal pins
     - M3 and M5, lane order
     - M3, by destination
   * - global-route overflow
     - 46,337 (first pass), not cleared in 50
     - 0 after 23 passes
   * - setup after the tree, SS
     - +5.4 ps
     - +15.7 ps
   * - hold after the tree, SS and FF
     - +8.4 ps, +5.0 ps
     - +11.0 ps, +6.0 ps
   * - hold buffers
     - 1,711, 10.43% of cell area
     - 1,119, 6.68%
   * - register insertion delay at SS, skew
     - 324.9 ps, 76.3 ps
     - 265.0 ps, 28.5 ps
   * - setup and hold at global route, SS
     - -16.7 ps, -41.7 ps (probe)
     - -18.9 ps, +15.8 ps (FF +4.8 ps)
   * - router violations
     - not run
     - 0
   * - sign-off setup, SS (func)
     - not run
     - -51.3 ps, TNS -74.8 ps, 2 endpoints
   * - sign-off hold, worst (FF)
     - not run
     - +3.8 ps
   * - sign-off DRC, LVS, routing, IR
     - not run
     - pass (IR 0.14%)

Sign-off
--------

``signoff run signoff/corsica_bank.toml`` gave SIGNOFF FAIL, 24 checks passed, with these failures::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 10 ports meet logic with no buffer or pad between: read_enable[0], read_enable[1], read_enable[2], read_enable[3], scan_out[0] and 5 more
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.05133 ns (at least 0), reset_n_q$_DFF_P_/QN to gen_output[3].u_output_gate.u_icg/ENA; 2 of 5414 endpoints miss, by 0.0748 ns in all
    FAIL  gatesim      0 of 2 items passed
            fail synth/test=workload: fails from seed1, seed3, ones: %Error: corsica_ingress_lane.sv:162: Assertion failed in corsica_pb_tb.dut.gen_ingress[1].u_ingress_lane: ingress ring overflow
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for corsica_bank: run once with --record, and commit it

The setup miss is a clock-gating check. The tree delays ``reset_n_q`` through six delay buffers to 270 ps, and the output clock gates, whose enables it reaches through five gates, are clocked at 98 ps. The gatesim failure lies in the top's RTL: the ingress lane's assertion fires at time 0 from a random start, before any reset, and the synthesized netlist fails as the final one does. The first three stand in ``signoff/pending``. A second whole run with ``--record`` wrote the bank's row in ``runs/signoff.csv``, and a third, with the pending rows, ended::

    SIGNOFF OPEN corsica_bank (not signed off): 25 passed; open: gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

DRC found no marker beyond the 22,089 in the ten rules that stock blocks also break, on 55 of the die's 273 windows. LVS traced the GDS's metal to every pin, with the macros as black boxes, and the static drop is 0.9 mV (0.14%) on the assumed macro power.

What was not done
-----------------

* The setup miss and the port buffers need a new tree and route (a reset copy for the output gates or skew at their enables, ``buffer_ports``), which did not fit in this run.
* The flow's own final report showed three hold misses at FF of up to -5.5 ps, on ``scan_en`` (held constant by both sign-off modes) and on the ``rst_n`` and ``scan_in`` inputs. Sign-off, with its own extraction, found none.
* The top's floorplan still uses 426 x 340 um and the old bank abstract. Its die width, channel and height must follow the outline above.
* The allocator was not rerun with the changes to ``flow/common``, which are off unless a level sets their options, apart from the rename in the final stage.
