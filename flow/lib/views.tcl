# Abstract and timing view of a level, for the level above, from a saved
# stage (VIEW_STAGE) into VIEWS_DIR
# One corner a session (CORNERS = SS, TT or FF), since a session with several
# corners gives every view the slow clock-to-output. The constraints set no
# driving cell, which write_timing_model would count into every arc.
source flow/lib/setup.tcl
source flow/lib/checks.tcl

set stage $::env(VIEW_STAGE)
read_design $stage
set sdc_file constraints/$design/views.sdc
read_constraints_strictly

# Behind the tree the clock is propagated, so the model carries its latency.
# The routed level is timed on its extracted parasitics.
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The slow corner's session writes the abstract, and for the routed level the
# rest of the hand-off: the netlist without the cells that have no function,
# once with supply pins and once without, the parasitics, and the functional
# constraints as they read on the layout.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  if {$stage eq "final"} {
    set no_function [lsort -unique [concat TAPCELL_ASAP7_75t_R $filler_cells]]
    write_verilog -remove_cells $no_function $views/$design.v
    write_verilog -include_pwr_gnd -remove_cells $no_function $views/${design}_pg.v
    file copy -force $build_dir/final.spef $views/$design.spef
    set ::clock_tree_built 1
    read_sdc constraints/$design/func.sdc
    write_sdc $views/$design.sdc
  }
}
