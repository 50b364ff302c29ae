# rtl/corsica_arbiter.sv
s/for (int m = 0; m < l; m++) begin/for (int m = l + 1; m < LANES; m++) begin/
