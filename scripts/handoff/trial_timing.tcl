# Trial top of a hand-off level for the timer, on the block's timing view at one corner
# A session reads one corner alone, because a session with several corners
# gives every view the slow corner's clock-to-output.
set level $::env(LEVEL)
set trial_dir $::env(TRIAL_DIR)
set block_lib $::env(BLOCK_LIB)
set corner $::env(CORNER)

proc result {check verdict} {
  global level block_lib corner
  puts "readback: $level | [file tail $block_lib] | timer, trial top at $corner | $check | $verdict"
}

if {![file isfile $block_lib]} {
  result "file missing" FAIL
  exit 1
}
if {![file isfile $trial_dir/${level}_pins.tsv]} {
  result "no trial top, since the pins of the views differ" FAIL
  exit 1
}

# Design
set said ""
foreach command [list [list read_liberty $block_lib] [list read_verilog $trial_dir/${level}_trial.v] [list link_design ${level}_trial]] {
  if {[catch {tee -variable step $command} message]} {
    result "stopped with [lindex [split $message \n] 0]" FAIL
    exit 1
  }
  append said $step
}
set instance [get_cells u_block]
if {[llength $instance] != 1 || [get_property $instance ref_name] ne $level || [llength [get_lib_cells -quiet */$level]] != 1} {
  result "the block does not link to its timing view" FAIL
  exit 1
}
set faults {}
foreach line [split $said \n] {
  if {[regexp {^\[(WARNING|ERROR) (STA|ORD)-(\d+)\]} $line -> kind tool code]} {
    # Pins without an arc are judged below, and a timing model has no logic
    # function.
    if {"$tool-$code" in {STA-9716 STA-9718}} continue
    lappend faults $line
  }
}

# Constraints of the trial: a clock on each clock pin, zero delays on the rest
tee -variable said [list read_sdc $trial_dir/${level}_trial.sdc]
foreach line [split $said \n] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    lappend faults $line
  }
}

# Block pins with arcs
set with_arcs {}
foreach edge [get_timing_edges -of_objects $instance] {
  foreach end {from_pin to_pin} {
    dict set with_arcs [get_full_name [get_property $edge $end]] 1
  }
}

# Each pin's role, from the pin comparison
set roles {}
set file [open $trial_dir/${level}_pins.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] pin direction role reason
  dict set roles $pin $role
}
close $file
set missing {}
set counted 0
set excused 0
dict for {pin role} $roles {
  if {[dict exists $with_arcs u_block/$pin]} {
    incr counted
  } elseif {$role eq "excused"} {
    incr excused
  } else {
    lappend missing $pin
  }
}
if {[llength $missing]} {
  lappend faults "[llength $missing] block pins without a timing arc, such as [lrange $missing 0 4]"
}

# Gaps in the constraints, other than at the ports of excused pins
with_output_to_variable said {check_setup -verbose}
set loose {}
foreach line [split $said \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set port [string map {\\ {}} $name]
  if {[dict exists $roles $port] && [dict get $roles $port] eq "excused"} continue
  lappend loose $name
}
if {[llength $loose]} {
  lappend faults "[llength $loose] unconstrained or unclocked points, such as [lrange $loose 0 4]"
}

# Paths through the block's pins
set through [get_pins u_block/*]
report_checks -through $through -path_delay max -group_path_count 5 -digits 1 > $trial_dir/${level}_${corner}_paths.rpt
report_checks -through $through -path_delay min -group_path_count 5 -digits 1 >> $trial_dir/${level}_${corner}_paths.rpt
# The trial's clocks and zero port delays are no budget, so the slacks are
# shown and not judged.
set counts {}
set slacks {}
foreach delay {max min} {
  set paths [find_timing_paths -through $through -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    lappend faults "no $delay path through the block"
    continue
  }
  lappend counts [llength $paths]
  lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
}
set period [get_property [lindex [all_clocks] 0] period]
set summary [format "%s setup and hold paths through the block, worst slacks %s ps at a trial period of %.0f ps" \
  [join $counts /] [join $slacks /] $period]

# Scan ports, where SCAN_INPUTS and SCAN_OUTPUTS name them
# The trial's clock is ideal and its port delays are zero, so an input's setup
# requirement is the period less the arrival and the slack, its hold
# requirement is the arrival less the slack, and an output's clock-to-output
# is the arrival at the port.
proc worst_path {delay args} {
  lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack] 0
}
proc path_arrival {path} {
  get_property [lindex [get_property $path points] end] arrival
}
proc port_of {path end} {
  get_full_name [get_property $path $end]
}
set scan_report $trial_dir/${level}_${corner}_scan.rpt
file delete $scan_report
foreach pattern [expr {[info exists ::env(SCAN_INPUTS)] ? $::env(SCAN_INPUTS) : {}}] {
  set ports [get_ports -quiet $pattern]
  set setup [expr {[llength $ports] ? [worst_path max -from $ports] : ""}]
  set hold [expr {[llength $ports] ? [worst_path min -from $ports] : ""}]
  if {$setup eq "" || $hold eq ""} {
    lappend faults "no timing path from $pattern"
    continue
  }
  report_checks -from $ports -path_delay min_max -digits 1 >> $scan_report
  set required [expr {$period - [path_arrival $setup] - [get_property $setup slack]}]
  set held [expr {[path_arrival $hold] - [get_property $hold slack]}]
  append summary [format ", %s setup up to %.1f ps (%s) and hold up to %.1f ps (%s)" \
    $pattern $required [port_of $setup startpoint] $held [port_of $hold startpoint]]
}
foreach pattern [expr {[info exists ::env(SCAN_OUTPUTS)] ? $::env(SCAN_OUTPUTS) : {}}] {
  set ports [get_ports -quiet $pattern]
  set slow [expr {[llength $ports] ? [worst_path max -to $ports] : ""}]
  set fast [expr {[llength $ports] ? [worst_path min -to $ports] : ""}]
  if {$slow eq "" || $fast eq ""} {
    lappend faults "no timing path to $pattern"
    continue
  }
  report_checks -to $ports -path_delay min_max -digits 1 >> $scan_report
  append summary [format ", %s clock-to-output %.1f ps (%s) to %.1f ps (%s)" \
    $pattern [path_arrival $fast] [port_of $fast endpoint] [path_arrival $slow] [port_of $slow endpoint]]
}

set arcs "$counted of [dict size $roles] block pins with arcs, $excused without by stated reason"
if {[llength $faults]} {
  result "$arcs, [join $faults {, }]" FAIL
} else {
  result "$arcs, $summary, nothing unconstrained or unlinked" PASS
}
