bank-signoff: the bank signed off
=================================

Run of ``make bank-final`` (6 threads) and ``signoff run signoff/corsica_bank.toml --record`` on commit 75d1a96. Synthesis to clock tree were made at e75a6a1 (the global route was redone at 75d1a96 and came out the same, so the detailed route was not redone), and the ECO stage and the final stage at 75d1a96.

What changed against bank-route
-------------------------------

* RTL: each output lane's clock-gate enable comes from one register (``select_enable_q``), which holds the value that ``lane_valid | !reset_n_q`` takes in the next cycle. At bank-route this enable ran through the reset register's fan-out and missed setup by 51.3 ps at SS. The bench passes 15 of 15 items on the new RTL.
* RTL: the bank's and the allocator's assertions and the top's one-reader check wait until a reset has been seen, so a gate-level run from random state no longer stops on them before the first reset.
* Placement: after electrical repair, each port whose net still meets a cell other than a buffer gets a ``BUFx2`` at its pin (1,109 ports: the clock gates' enables, the scan outputs, and the ports that met a register directly). At bank-route ten ports met logic without a buffer.
* ECO stage (``5_3_eco``, new): the routed database is extracted and each corner reads the file for itself, slews are repaired with a 10 ps margin, setup is repaired by sizing, and hold by delay cells. Every signal net then gives up its wires and is routed again on the updated guides, because the detailed router crashed (segmentation fault) in its first pass when the 262 new hold buffers stood among routed nets.

Results
-------

Flow reports, extracted parasitics:

* routed, before the ECO: setup -0.8 ps at SS, hold -25.9 ps at FF (TNS -2,251.7 ps), on the macros' write-data inputs, whose clock arrives 31 ps after their registers' at FF although it leads by 54 to 75 ps at SS
* after the ECO (1 buffer, 1 resize, 262 hold buffers, all nets routed again): setup +2.6 ps at SS, hold +5.1 ps at FF, 0 router violations
* clock tree: 2,153 registers, mean insertion 268.8 ps at SS, skew 32.2 ps at SS and 22.7 ps at FF; 1,107 hold buffers (6.32% of 1,788 um2) after the tree

Sign-off, lines from its report::

   SIGNOFF PASS corsica_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   slack output_setup/func/SS pass 0.002014 ns (at least 0), read_data[774]$_DFF_P_/QN to read_data[774]
   slack setup/func/SS pass 0.10486 ns (at least 0), reset_n_q$_DFF_P_/QN to read_data[590]$_DFF_P_/D
   slack hold/func/SS pass 0.024391 ns (at least 0), read_data[625]$_DFF_P_/QN to read_data[643]$_DFF_P_/SI
   clocks port_skew/func/SS/clk pass 0.020269 ns (at most 0.04445); 0 of 2137 port registers over
   electrical slew/func/SS pass 0 pins over; worst place3509/A 0.2543 ns (at most 0.32)
   ir drop/VDD pass 0.13683 % (at most 1); ir drop/VSS pass 0.14603 % (at most 1)
   figures: cell_area_um2=1680.6 core_area_um2=24893 power_mw=64.993 setup_slack_ns=0.002014 hold_slack_ns=0.005052

The run's own notes say what it did not judge: the DRC deck ran on 55 of the die's 273 windows, 22,530 markers in 10 rules that stock blocks also break were not judged, the kit has no LVS deck (metal and vias were traced to the cells' pins), the macro has a typical view only, and its power is only what its Liberty states. The figures went into runs/signoff.csv with ``--record``, since they moved from bank-route.

What it decided
---------------

The bank's three pending rows (the gate enable's setup, the unbuffered ports and the gate simulation) pass and leave signoff/pending. The ECO stage stays in the flow of every level. The bank's tree builds the macro branch so that it leads at SS but lags at FF; the hold that this costs at FF is now repaired on the extracted routes, and the branch itself is unchanged.
