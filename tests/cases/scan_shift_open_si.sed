# corsica_bank
0,/\.SI(/s/\.SI([^)]*)/.SI(scan_shift_open)/
