# Clock tree stage
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

read_design place
read_constraints_strictly
set_opt_config -copy_registers off -keep_reset_gates 1

source $flow_dir/clock.tcl

# Scan chains again, now by leaf of the tree, which spares most of the hold
# cells that their steps between leaves would take
stitch_chains $scan_chains $scan_band $scan_lockup_cell $synchronizer_first_stages 1

# Port delays count from the mean arrival at the registers, which the tree
# has just set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
read_repair_modes
estimate_parasitics -placement

# Repair
# Setup is repaired at the slow corner and hold at both, because the register
# files want 50 ps of hold on their inputs at every corner. The margin leaves
# room for what routing and flat timing at the top take.
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

# Checks
check_endpoints
check_macros
check_supplies

# Reports
set reports $build_dir/reports
report_design_area
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/cts_hold.rpt

save_stage cts
