# rtl/corsica_alloc_subbank.sv
s/queue_read_slot <= '0;/queue_read_slot <= queue_read_slot;/
