# A hand-off netlist read and linked by the timer, with the level's parasitics (SPEF) or one mode's constraints (SDC)
set level $::env(LEVEL)
set netlist $::env(NETLIST)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : ""}]

# The settings of DESIGN load the cells, the register files and, at the
# top, the partition's hand-off views (PARTITION_VIEWS).
source flow/lib/setup.tcl
if {[llength $corners] != 1} {
  error "one corner a session, not $corners"
}

proc result {file check verdict} {
  global level corner
  puts "readback: $level | [file tail $file] | timer at $corner | $check | $verdict"
}

# Messages of a step that point at a fault, other than the timer's notes on
# the kit's fast libraries and on what a block's model cannot tell
proc faults_of {said} {
  regexp -all -inline -line {^\[(?:WARNING|ERROR) (?!STA-(?:1122|3792|3793)\])[A-Z]+-\d+\].*$} $said
}

# A step that stops with an error gives that error as its fault.
proc step {command} {
  if {[catch {tee -variable said $command} message]} {
    return [list "stopped with [lindex [split $message \n] 0]"]
  }
  return [faults_of $said]
}

foreach file [list $netlist $spef $sdc] {
  if {$file ne "" && ![file isfile $file]} {
    result $file "file missing" FAIL
    exit 1
  }
}

# Netlist
set faults [concat [step [list read_verilog $netlist]] [step [list link_design $level]]]
set cells [get_cells -hierarchical *]
set unlinked {}
foreach cell $cells {
  if {![get_property $cell is_hierarchical] && ![llength [get_lib_cells -quiet */[get_property $cell ref_name]]]} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  lappend faults "[llength $unlinked] instances without a library cell, such as [lrange $unlinked 0 2]"
}

# Supply ports that the netlist with supplies must have (SUPPLY_PORTS)
set supplies [expr {[info exists ::env(SUPPLY_PORTS)] ? $::env(SUPPLY_PORTS) : ""}]
foreach supply $supplies {
  if {[get_ports -quiet $supply] eq ""} {
    lappend faults "no supply port $supply"
  }
}
if {[llength $faults]} {
  result $netlist "[llength $cells] instances, [join [lrange $faults 0 4] {, }]" FAIL
  exit 1
}
set ports [expr {[llength $supplies] ? " and supply ports [join $supplies {, }]" : ""}]
result $netlist "[llength $cells] instances linked$ports" PASS

# Parasitics
# A driver without parasitics counts as a fault unless it drives nothing
# (a spare output, say), which the timer then never loads.
if {$spef ne ""} {
  set file [open $spef]
  set head [read $file 4096]
  close $file
  set faults {}
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> named] || $named ne $level} {
    lappend faults "its design is not $level"
  }
  lappend faults {*}[step [list read_spef $spef]]
  with_output_to_variable said {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  set idle 0
  foreach line [split $said \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $driver]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\]} $driver]]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr idle
    } else {
      lappend unannotated $driver
    }
  }
  if {[llength $unannotated]} {
    lappend faults "[llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 2]"
  }
  set nets [llength [get_nets -hierarchical *]]
  if {[llength $faults]} {
    result $spef "[join [lrange $faults 0 4] {, }]" FAIL
  } else {
    result $spef "every loaded driver of $nets nets annotated, $idle unannotated drive nothing" PASS
  }
}

# Constraints of one mode
# The level's own constraint scripts read this flag; a written SDC does not,
# but it is set as the layout's timing sessions set it.
if {$sdc ne ""} {
  set ::clock_tree_built 1
  set faults [step [list read_sdc $sdc]]
  set clocks [llength [all_clocks]]
  set counted [expr {$clocks == 1 ? "1 clock" : "$clocks clocks"}]
  if {[llength $faults] || !$clocks} {
    result $sdc "$counted, [llength $faults] messages of unmatched or dropped objects, such as [join [lrange $faults 0 2] {, }]" FAIL
  } else {
    result $sdc "$counted, read on [file tail $netlist] with no message of an unmatched or dropped object" PASS
  }
}
