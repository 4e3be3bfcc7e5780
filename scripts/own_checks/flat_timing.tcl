# Timing of the whole block in one mode (MODE) at one corner (CORNERS), flat:
# the top's routed netlist with the partition's in each of its copies
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set mode $::env(MODE)
set out $::env(FLAT_TIMING_OUT)
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef constraints/chibaite_lse/$mode.sdc] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# The partition's settings load every cell and register file of the block
# and no timing view of the partition, whose own netlist stands in its place.
set ::env(DESIGN) lse_partition
source flow/lib/setup.tcl
source flow/lib/checks.tcl
if {[llength $corners] != 1} {
  error "one corner a session, not $corners"
}

# Both netlists, hierarchy kept
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier chibaite_lse

# Parasitics: the partition's file once for each copy, whose module the
# link has renamed (lse_partition_u_part1 and so on)
set copies [get_cells * -filter "ref_name =~ lse_partition*"]
if {[llength $copies] == 0} {
  error "$top_netlist holds no lse_partition"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $partition_spef
}
read_spef $top_spef
puts "flat $mode $corner: [llength $copies] partition copies"

# Drivers without parasitics, those that drive nothing aside
with_output_to_variable said {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $said \n] {
  set driver [string trim $line]
  if {$driver eq "" || [string match "Found *" $driver]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $driver]]
  if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
    lappend unannotated $driver
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 2]"
}

# Constraints of the top's mode, behind the tree
set ::clock_tree_built 1
set sdc_file constraints/chibaite_lse/$mode.sdc
read_constraints_strictly
set_propagated_clock [all_clocks]

# Endpoints that nothing times
set unconstrained 0
if {[catch check_endpoints message]} {
  puts $message
  set unconstrained [expr {[llength [split [string trim $message] \n]] - 1}]
}

# Results
file mkdir $out
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $out/${name}_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $out/${name}_paths.rpt
report_clock_latency -digits 1 > $out/${name}_latency.rpt
report_clock_skew -digits 1 > $out/${name}_skew.rpt
report_clock_skew -hold -digits 1 >> $out/${name}_skew.rpt
# Paths between registers and macros are judged here. A port's delay counts
# from the mean clock arrival at the level's registers, which in the flat
# design takes in the partitions' registers too, so port paths are only
# reported: sign-off judges them against their budgets at each level.
proc worst_internal {delay} {
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] >= 0 && [string first / $end] >= 0} {
      return [get_property $path slack]
    }
  }
  error "no path between registers among the 2000 worst $delay paths"
}
puts [format "flat %s %s ports: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]
puts [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, unconstrained %d" $mode $corner \
  [worst_internal max] [total_negative_slack -max] [worst_internal min] $unconstrained]
