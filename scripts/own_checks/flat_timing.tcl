# Flat timing of the whole block in one mode (MODE) at one corner (CORNERS)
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
# Paths between registers and macros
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

# Port paths against the top's budgets
# A budget counts from the register nearest the mean clock arrival at the
# level's registers. The constraints, read flat, took that mean over the
# partitions' registers too, so each port path is moved by the gap between
# the register that they took and the one that the top alone gives: the top
# register nearest the mean of the top's own registers, as the top's
# sign-off reads it. Latencies are those of the rising edge, midway between
# early and late.
proc rising_latency {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc reference_gap {clock} {
  set latencies {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string first / [get_full_name $cell]] >= 0 || [get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set latency [rising_latency $pin $clock]
    if {$latency ne ""} {
      dict set latencies $pin $latency
    }
  }
  if {![dict size $latencies]} {
    error "$clock reaches no register of the top"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set nearest [lindex [lsort -real -index 1 [lmap {pin latency} $latencies { list $pin [expr {abs($latency - $mean)}] }]] 0 0]
  set taken [lindex [at_mean_arrival $clock] end]
  if {$taken eq $clock || [set flat [rising_latency $taken $clock]] eq ""} {
    error "the constraints took no register for the budgets of $clock"
  }
  set gap [expr {[dict get $latencies $nearest] - $flat}]
  puts [format "flat %s %s reference %s: top mean %.1f ps at %s, constraints took %.1f ps at %s, gap %.1f ps" \
    $::mode $::corner $clock $mean [get_full_name $nearest] $flat [get_full_name $taken] $gap]
  return $gap
}

# A path from an input starts later by the gap, one to an output is required
# later by it. Hold moves the other way.
proc worst_port {delay gaps} {
  set sign [expr {$delay eq "max" ? 1 : -1}]
  set worst ""
  foreach {side ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    set clock_end [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]
    set move [expr {$side eq "-from" ? -$sign : $sign}]
    foreach path [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 5000 -endpoint_path_count 2] {
      set slack [get_property $path slack]
      # A raw reset has no clock, so its bound ignores latency.
      set clock [get_property $path $clock_end]
      if {$clock eq "" || [string match _0000000000000000_* $clock]} {
        set gap 0.0
      } elseif {[dict exists $gaps [get_name $clock]]} {
        set gap [dict get $gaps [get_name $clock]]
      } else {
        error "a port path on [get_name $clock], which has no reference"
      }
      set judged [expr {$slack + $move * $gap}]
      if {$worst eq "" || $judged < $worst} {
        set worst $judged
      }
    }
  }
  if {$worst eq ""} {
    error "no $delay path from an input or to an output"
  }
  return $worst
}

# The constraints' reference helper, in case they left it unloaded
if {[info commands at_mean_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set gaps {}
foreach clock [all_clocks] {
  dict set gaps [get_name $clock] [reference_gap [get_name $clock]]
}
puts [format "flat %s %s ports: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [worst_port max $gaps] [worst_port min $gaps]]
puts [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, unconstrained %d" $mode $corner \
  [worst_internal max] [total_negative_slack -max] [worst_internal min] $unconstrained]
