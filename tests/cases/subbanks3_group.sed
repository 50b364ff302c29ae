# rtl/corsica_alloc.sv
s/(SUBBANK_BITS-MEMBER_BITS)'(lane)}/(SUBBANK_BITS-MEMBER_BITS)'(lane ^ 1)}/
