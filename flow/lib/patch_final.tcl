# Metal-only patch: the final database from the spliced DEF, extraction and reports
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/patch_timing.tcl

read_def $build_dir/patch_spliced.def

set ::clock_tree_built 1
read_constraints_strictly
check_placement
check_supplies

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef
foreach each $corners {
  read_spef -corner $each $build_dir/final.spef
}
read_spef -name final $build_dir/final.spef
read_repair_modes final

# Reports
set reports $build_dir/reports
set patched_pins {}
set channel [open $::env(PATCH_PLAN)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "rewire"} {
    lappend patched_pins [lindex $line 1]/[lindex $line 2]
  }
}
close $channel
set channel [open $build_dir/patch_flops.txt]
lappend patched_pins {*}[split [string trim [read $channel]] \n]
close $channel
report_patch_timing $patched_pins $reports/patch_timing_after.rpt
foreach scene [get_scenes] {
  puts "final [get_name $scene]: setup WNS [format %.1f [worst_slack -max -scene $scene]] ps, hold WNS [format %.1f [worst_slack -min -scene $scene]] ps"
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_cell_usage -verbose > $reports/final_cells.rpt
report_spares $reports/final_spares.rpt
