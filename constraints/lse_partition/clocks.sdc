# Partition clocks, margins and variation (times in ps, loads in fF)

# clk port
# In shift the top's clock mux puts tck on the partition's clk port.
if {$lse_mode eq "shift"} {
  create_clock -name tck -period 20000 [get_ports clk]
} else {
  create_clock -name clk -period 1111 [get_ports clk]
}

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their arcs get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
