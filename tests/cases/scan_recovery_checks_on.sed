# rtl/corsica_alloc_subbank.sv
s/^    if (scan_en) begin$/    if (1'b0) begin/
s/disable iff (reset || scan_en || !reset_seen_q)/disable iff (reset || !reset_seen_q)/
