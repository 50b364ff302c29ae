set design corsica_alloc
set macro_masters {fakeregfile_128x64}

# synthesis
set clock_period 889
