# rtl/corsica_egress_lane.sv
/^      ready_q <= 1'b0;$/d
