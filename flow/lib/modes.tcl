# Timing of a saved stage in one sign-off mode (MODE), at the slow corner or
# at those that CORNERS names
source flow/lib/setup.tcl
source flow/lib/checks.tcl

set stage $::env(REPORT_STAGE)
read_design $stage
if {$stage ne "floorplan" && $stage ne "place"} {
  set ::clock_tree_built 1
}
set sdc_file constraints/$design/$::env(MODE).sdc
read_constraints_strictly

# Parasitics
# The final layout has one extracted file for every corner, and earlier
# stages estimate them from the global routes or the placement.
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} elseif {$stage eq "groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $build_dir/reports/$::env(REPORT_STAGE)_$::env(MODE).rpt
puts "$::env(REPORT_STAGE) $::env(MODE): setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
