# Top clocks, margins and variation (times in ps, loads in fF)

# Ports
# In shift the tester stops clk and cfg_clk, and the clock muxes put tck on
# both trees, so tck is the only clock.
if {$lse_mode ne "shift"} {
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
}
create_clock -name tck -period 20000 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their arcs get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Crossings
# The three clocks are unrelated. Their groups keep the paths between them
# (-allow_paths), so that each crossing is bounded below, by one clk period
# into the synchronizer or the register that a synchronized flag qualifies.
# Hold is not checked across.
if {$lse_mode ne "shift"} {
  set_clock_groups -asynchronous -allow_paths -group clk -group cfg_clk -group tck

  # Register port: request, address and write data into clk
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

  # Register port: done and read data back to cfg_clk
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

  # TAP: the MBIST start level into clk
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

  # TAP: MBIST status and fail map back to tck
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
