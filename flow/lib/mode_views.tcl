# Timing view of the routed level in one sign-off mode (MODE) at one corner
# (CORNERS), from the mode's hand-off constraints (MODE_SDC_FILE), into
# VIEWS_DIR
# One corner a session, as for the functional views, since a session with
# several corners gives every view the slow clock-to-output.
source flow/lib/setup.tcl
source flow/lib/checks.tcl

read_design final
set ::clock_tree_built 1
read_spef $build_dir/final.spef

# Constraints of the view
# The mode's constraints as the hand-off gives them, less the driving cells,
# which write_timing_model would count into every arc, and the derates, which
# the user applies to the view as to any other cell. Both are single lines in
# the written file.
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
file mkdir $views
set source [open $::env(MODE_SDC_FILE)]
set sdc_file $views/${design}_${mode}_views.sdc
set derived [open $sdc_file w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    if {[string index $line end] eq "\\"} {
      error "$::env(MODE_SDC_FILE): a [lindex $line 0] line runs on, so it cannot be dropped alone"
    }
    incr dropped
    continue
  }
  puts $derived $line
}
close $source
close $derived
puts "$sdc_file: $dropped driving cell and derate lines dropped from $::env(MODE_SDC_FILE)"
read_constraints_strictly

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
