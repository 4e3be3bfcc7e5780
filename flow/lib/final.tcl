# Final stage
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl

read_design eco
set ::clock_tree_built 1
read_constraints_strictly

# Fill
# Fillers are placed without decap cells, because they hold no metal but the
# rails and so cannot come too near the routed wires.
filler_placement $filler_cells
global_connect
check_placement
check_supplies

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final

# Extraction
# The kit has one set of extraction rules, which serves every corner, so the
# file is read once for all of them, and by name for the other modes' scenes,
# whose constraints are read on these wires. A layout that the router left
# with shorts or opens is still extracted, so that its timing can be read.
# The faults stand in the router's report.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_spef -name final $build_dir/final.spef
read_repair_modes final

# Reports
set reports $build_dir/reports
report_design_area
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/final_latency.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach scene [get_scenes] {
  puts "final [get_name $scene]: setup WNS [format %.1f [worst_slack -max -scene $scene]] ps, hold WNS [format %.1f [worst_slack -min -scene $scene]] ps"
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_cell_usage -verbose > $reports/final_cells.rpt
report_spares $reports/final_spares.rpt
