# rtl/corsica_egress_lane.sv
s/bank_index = 2'(s % SUBBANKS);/bank_index = 2'(s % 4);/
