# Global routing stage
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl

read_design cts
set ::clock_tree_built 1
read_constraints_strictly
read_repair_modes
set_opt_config -copy_registers off -keep_reset_gates 1

# Layers
# A quarter of every routing layer is kept back for the detailed router's
# detours and pin access, as the platform does.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set reports $build_dir/reports
global_route -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
puts "groute before repair: setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

# Repair
# Setup at the slow corner and hold at both, on the routes' parasitics. The
# cells that move are routed again before the guides are saved.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# Slew, load and fanout limits
# The repair of limits also buffers every net into or over a hardened block
# against crosstalk, which no limit asks for. At the top that took 9,800
# buffers and overflowed the strip. It is held to the nets that break a
# limit, the rest being dont_touch while it runs.
with_output_to_variable said {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set broken {}
foreach line [split $said \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne ""} {
    lappend broken [get_full_name [get_nets -of_objects $pin]]
  }
}
set broken [lsort -unique $broken]
puts "groute limits: [llength $broken] nets break a limit"
if {[llength $broken]} {
  repair_nets $broken
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement

# Checks
check_endpoints
check_macros
check_supplies

# Reports
report_design_area
report_clock_skew -digits 1
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt

save_stage groute
