# Floorplan stage
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

read_design netlist
read_constraints_strictly

source $flow_dir/floorplan.tcl
source $flow_dir/pdn.tcl
swap_scan_flops scan_en $scan_excluded
set_routing_layers -signal $signal_layers -clock $clock_layers

# Checks
# Endpoints are checked only after the scan chains are stitched, because
# until then every scan input is open.
check_macros
check_supplies
report_design_area

save_stage floorplan
