# Metal-only patch: routing of the patch's nets in a scratch design
#
# Every other net is a special net there (eco_def.py hold), so the router
# takes its wires as obstacles and cannot move them, and the patch is routed
# only on the layers that PATCH_LAYERS names.
source flow/lib/setup.tcl

read_def $build_dir/patch_scratch.def
set layers $::env(PATCH_LAYERS)

set_routing_layers -signal $layers
set_global_routing_layer_adjustment $layers 0.1
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $layers -] 0] -top_routing_layer [lindex [split $layers -] 1] \
  -output_drc $build_dir/reports/patch_route_drc.rpt -verbose 1
write_def $build_dir/patch_routed.def

# The router's own check, on the patch's wires against every held shape
if {[file size $build_dir/reports/patch_route_drc.rpt] > 0} {
  error "patch: the router left violations, see reports/patch_route_drc.rpt"
}
