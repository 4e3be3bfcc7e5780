# Detailed routing stage, along the guides of the global routes
source flow/lib/setup.tcl
source flow/lib/checks.tcl

read_design groute
set ::clock_tree_built 1
read_constraints_strictly

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set reports $build_dir/reports
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Checks
set markers [detailed_route -check_only -output_drc $reports/route_drc_check.rpt -verbose 0]
check_placement
check_macros
check_supplies

save_stage route
