# Abstract and timing view of a placed level, for the level above
# One corner a session (CORNERS = SS, TT or FF), since a session with several
# corners gives every view the slow clock-to-output. The constraints set no
# driving cell, which write_timing_model would count into every arc.
source flow/lib/setup.tcl
source flow/lib/checks.tcl

read_design $::env(VIEW_STAGE)
set sdc_file constraints/$design/views.sdc
read_constraints_strictly

# Behind the tree the clock is propagated, so the model carries its latency.
if {$::env(VIEW_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set views $build_dir/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
