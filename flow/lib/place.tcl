# Placement stage
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

read_design floorplan
read_constraints_strictly

# Repairs keep every register as the RTL names it, and resets as gates that
# the equivalence checker can follow.
set_opt_config -copy_registers off -keep_reset_gates 1

# Room for hold cells beside the registers that input pins feed directly
# (those in a region stand far from their pins)
set input_registers {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  foreach term [[$port getNet] getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "D" && [$inst getRegion] eq "NULL"} {
      lappend input_registers [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    }
  }
}
if {$input_register_padding > 0} {
  set_placement_padding -instances $input_registers -left $input_register_padding -right $input_register_padding
  puts "Padding: [llength $input_registers] input registers, $input_register_padding sites a side"
}

# Write masks
# The register files' write masks stay on the one tie cell that synthesis
# gives them. The repairs would give each mask pin a tie cell of its own, 64
# a macro, for a net that never switches.
set mask_nets [lsort -unique [lmap pin [get_pins -quiet -hierarchical */wmask_in*] {get_full_name [get_nets -of_objects $pin]}]]
if {[llength $mask_nets]} {
  set_dont_touch [get_nets $mask_nets]
}
puts "Write masks: [llength $mask_nets] tie nets kept whole"

# Global placement
# Timing-driven against the func constraints, with the tree still to come
# taken into account at the ports. The placer leaves the netlist as it is,
# since the repairs that follow buffer on the final places and take out less.
global_placement -timing_driven -virtual_cts -routability_driven -density $place_density -keep_resize_below_overflow 0

# Spare cells, placed before the repairs so that the legalizer makes room,
# and before the chains, which take the spare scan flops
place_spares 1.0

# Scan chains
stitch_chains $scan_chains $scan_band $scan_lockup_cell $synchronizer_first_stages

# Port buffers
# Sign-off wants a buffer at every port that switches, and the repairs keep
# them. The inputs' minimum delay is 0, so nearly every input register needs
# hold padding, and an input's buffer is the hold repair's delay cell, which
# then pads most of them alone. buffer_ports passes inputs held by case analysis here, which still
# switch in another mode, and clocks. Those get one by hand, as do clocks
# that reach a gate (a clock mux) ahead of their tree. A clock that only
# reaches clock pins gets its root buffer from the tree builder.
set_opt_config -keep_port_buffers 1
unset_dont_use $hold_cells
buffer_ports -inputs -buffer_cell HB4xp67_ASAP7_75t_R
set_dont_use $hold_cells
buffer_ports -outputs
set block [ord::get_db_block]
set hand_buffered {}
set data_ports [lmap port [all_inputs -no_clocks] {get_full_name $port}]
foreach port [all_inputs] {
  set loads [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
  if {![llength $loads] || ([llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]])} continue
  set gates [lmap term $loads { expr {[[$term getMTerm] getSigType] ne "CLOCK" ? $term : [continue]} }]
  if {[get_full_name $port] ni $data_ports && ![llength $gates]} continue
  set name [regsub -all {\W} [get_full_name $port] _]
  insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${name}_port -net_name ${name}_port
  lappend hand_buffered [get_full_name $port]
}
puts "Port buffers by hand: [llength $hand_buffered] ([join $hand_buffered {, }])"

# Repair
# The scan enable is held by case analysis in func, but still needs its
# buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Checks
check_endpoints
check_macros
check_supplies

# Reports
set reports $build_dir/reports
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/place_hold.rpt
report_failing_paths -format tsv -file $reports/place_failing.tsv
report_cell_usage -verbose > $reports/place_cells.rpt
report_spares $reports/place_spares.rpt

save_stage place
