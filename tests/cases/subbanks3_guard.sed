# rtl/corsica_pkg.sv
s/localparam int SUBBANKS = 4;/localparam int SUBBANKS = 2 * 2;/
