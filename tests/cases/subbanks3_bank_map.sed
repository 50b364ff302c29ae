# rtl/corsica_pb.sv
s/localparam int S = SUBBANKS \* b + j;/localparam int S = 4 * b + j;/
