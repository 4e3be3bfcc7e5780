# Partition settings

# Context store and response buffer macros
set macro_cells {fakeregfile_128x64 fakeregfile_64x64}

# Signals on M2 to M6, with M1 left to the rails and cell pins
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.62

# Each input register takes the top's data at the mean clock arrival, so the
# early and late derates on a tree of some 250 ps cost about 40 ps of hold
# there. That is three or four delay cells, which the sites kept beside it
# will take.
set input_register_padding 4

# Scan
# Twelve chains on scan_in and scan_out 0 to 11 are ordered along a
# serpentine of 10 um bands. The partition has one clock tree and no
# synchronizer.
set scan_chains {0 1 2 3 4 5 6 7 8 9 10 11}
set scan_band 10.0
