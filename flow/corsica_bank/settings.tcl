set design corsica_bank
set macro_masters {fakeram_256x128}

# synthesis
set clock_period 889
