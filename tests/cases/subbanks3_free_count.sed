# rtl/corsica_alloc_subbank.sv
s/free_count_q <= FREE_COUNT_BITS'(CELLS_PER_SUBBANK);/free_count_q <= FREE_COUNT_BITS'(CELLS_PER_SUBBANK - 1);/
