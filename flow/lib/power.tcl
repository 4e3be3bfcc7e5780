# Power of a saved stage at the sustained workload, at the typical corner
#
# The ports follow the workload's dump (make workload-vcd), and a simulation
# of the netlist gives every net's activity. A hardened block is timed by its
# view and adds nothing here, so a top's figure is its own logic alone.
source flow/lib/setup.tcl
source $::env(ACTIVITY_HOOK)
source flow/lib/checks.tcl

set stage $::env(REPORT_STAGE)
read_design $stage
if {$stage ne "floorplan" && $stage ne "place"} {
  set ::clock_tree_built 1
}
set sdc_file constraints/$design/func.sdc
read_constraints_strictly

# Parasitics
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} elseif {$stage eq "groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

workload_activity $::env(WORKLOAD_VCD) $::env(WORKLOAD_SCOPE)
set report $build_dir/reports/${stage}_power.rpt
report_power -digits 4 > $report
report_power -digits 4
