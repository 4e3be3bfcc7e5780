# One ECO round on the routed database of the level in DESIGN

read_design route
set ::clock_tree_built 1
read_constraints_strictly
set_opt_config -copy_registers off -keep_reset_gates 1

eco_read_parasitics $build_dir/reports/eco_route.spef 1
set before [eco_misses]
set counts [dict create added 0 resized 0 moved 0 removed 0]
set rerouted 0
set markers -
set after {}

set misses 0
foreach kind {setup hold max_slew max_capacitance max_fanout} {
  incr misses [dict get $before $kind]
}
if {$misses == 0} {
  puts "eco: nothing to repair, the routed database is saved as it is"
  set verdict "nothing to repair"
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  set snapshot [eco_snapshot]
  global_route -start_incremental

  # Repairs, each only where its kind misses
  if {[dict get $before setup]} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[dict get $before hold]} {
    repair_hold [expr {max($hold_margin, $eco_hold_margin)}]
  }

  # Limits, held to the nets that break one, as at global routing
  set broken [lsort -unique [concat [eco_limit_nets max_slew] [eco_limit_nets max_capacitance] [eco_limit_nets max_fanout]]]
  if {[llength $broken]} {
    repair_nets $broken
  }

  eco_legalize $snapshot
  lassign [eco_changes $snapshot] counts touched
  set rerouted [eco_destroy_wires $touched]
  puts "eco: [llength $touched] nets touched, $rerouted of them had wires"
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $build_dir/reports/eco_drc_check.rpt -verbose 0
  set markers [eco_markers $build_dir/reports/eco_drc_check.rpt]

  eco_read_parasitics $build_dir/reports/eco_route.spef 0
  set after [eco_misses]
  set verdict repaired
}

# Checks
check_placement
check_macros
check_supplies

eco_write_report $build_dir/eco.rpt $verdict $before $after $counts $rerouted $markers
save_stage eco
