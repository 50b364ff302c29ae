# rtl/corsica_clock_divider.sv
s/assign gate_enable = toggle_q || joint_reset;/assign gate_enable = toggle_q;/
