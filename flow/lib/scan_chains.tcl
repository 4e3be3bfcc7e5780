# Scan chain description of a routed level, for hand-off: each chain from its
# scan input to its scan output, element by element, traced in the final
# database (SCAN_CHAINS_FILE)
source flow/lib/setup.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set out [open $::env(SCAN_CHAINS_FILE) w]
puts $out "# $design scan chains, traced from the routed database by flow/lib/scan_chains.tcl"
puts $out "# Shift on the rising edge with scan_en = 1 and test_mode = 1. Each scan flop shifts"
puts $out "# through its inverting output (QN), and a partition chain inverts once for each of"
puts $out "# its flops. 'inverters N' counts the repair inverters on the path into an element;"
puts $out "# those between the last element and the scan output are not counted."

# Scan sinks of a net, each with the inverters on its way, through the
# buffers and inverters that input and
# hold repair put on the scan paths
proc sink_of {net {depth 0}} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    set master [$inst getMaster]
    if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
      lappend found [list flop $inst {} 0]
    } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      lappend found [list latch $inst {} 0]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list block $inst $index 0]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [$master getName]] && $depth < 40} {
      set output [[$inst findITerm Y] getNet]
      set flip [string match INV* [$master getName]]
      if {$output ne "NULL"} {
        lappend found {*}[lmap sink [sink_of $output [expr {$depth + 1}]] {lreplace $sink 3 3 [expr {[lindex $sink 3] + $flip}]}]
      }
    }
  }
  return $found
}

# The scan output port on a net, through buffers
proc end_of {net {depth 0}} {
  set found [lmap term [$net getBTerms] {expr {[string match scan_out* [$term getName]] ? [$term getName] : [continue]}}]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $depth < 40} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[end_of $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set inputs [lsort -dictionary [lmap term [$block getBTerms] {
  expr {[regexp {^scan_in\[\d+\]$} [$term getName]] ? [$term getName] : [continue]}
}]]
if {![llength $inputs]} {
  error "$design has no scan inputs"
}
foreach input $inputs {
  regexp {\[(\d+)\]} $input -> chain
  set net [[$block findBTerm $input] getNet]
  set elements {}
  set flops 0
  set latches 0
  while {1} {
    set ends [end_of $net]
    set sinks [sink_of $net]
    if {[llength $ends] == 1 && ![llength $sinks]} break
    if {[llength $sinks] != 1 || [llength $ends]} {
      error "chain $chain: net [$net getName] after [llength $elements] elements has [llength $sinks] scan sinks and ends at '$ends'"
    }
    lassign [lindex $sinks 0] kind inst index flips
    set inverted [expr {$flips ? "  inverters $flips" : ""}]
    switch $kind {
      flop {
        lappend elements "flop  [$inst getName]  [[[$inst findITerm CLK] getNet] getName]$inverted"
        incr flops
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        lappend elements "latch  [$inst getName]  [[[$inst findITerm CLK] getNet] getName]$inverted"
        incr latches
        set net [[$inst findITerm Q] getNet]
      }
      block {
        lappend elements "partition  [$inst getName] chain $index$inverted"
        set net [[$inst findITerm scan_out\[$index\]] getNet]
      }
    }
    if {$net eq "NULL" || [llength $elements] > 100000} {
      error "chain $chain: broken after [llength $elements] elements"
    }
  }
  if {[lindex $ends 0] ne "scan_out\[$chain\]"} {
    error "chain $chain starts at $input and ends at [lindex $ends 0]"
  }
  puts $out ""
  puts $out "chain $chain: $input to [lindex $ends 0], $flops flops, $latches lockup latches, [llength $elements] elements"
  foreach element $elements {
    puts $out "  $element"
  }
  puts "chain $chain: $flops flops, $latches lockup latches, [llength $elements] elements"
}
close $out
