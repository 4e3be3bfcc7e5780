# Metal-only patch on the spare cells: netlist edits
#
# Reads the base's final database and the plan (PATCH_PLAN), maps each
# planned gate to the nearest free spare of its function, and each new
# register to the nearest free spare flop on its clock's tree, connects them,
# moves the changed registers' D pins to the patch, and writes the patched DEF
# with the wiring of every net whose pins changed taken off. PATCH_NETS lists
# those nets for the router (reroute), and the nets that keep their wiring and
# get only a branch (branch NET PIN..).
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/patch_timing.tcl
source $flow_dir/patch.tcl

read_db $build_dir/base.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# Plan
set gates {}
set rewires {}
set branch_nets {}
set flop_clocks {}
set channel [open $::env(PATCH_PLAN)]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    gate { lappend gates [lrange $line 1 end] }
    rewire { lappend rewires [lrange $line 1 end] }
    branch { lappend branch_nets [lindex $line 1] }
    clock { dict set flop_clocks [lindex $line 1] [lindex $line 2] }
  }
}
close $channel

# Timing of the changed registers before the patch, on the base's parasitics
set ::clock_tree_built 1
read_constraints_strictly
foreach each $corners {
  read_spef -corner $each $build_dir/base.spef
}
read_spef -name base $build_dir/base.spef
read_repair_modes base
set patched_pins [lmap rewire $rewires {string cat [lindex $rewire 0] / [lindex $rewire 1]}]
report_patch_timing $patched_pins $reports/patch_timing_before.rpt

# Spares by group and function, with the pins that the patch connects and
# the output; a spare is free while those pins are tied low. A flop's clock,
# scan and reset pins stay as they are.
set spare_kinds {invx2 INV bufx2 BUF nand2x1 NAND2 nor2x1 NOR2 nand3x1 NAND3 nor3x1 NOR3 aoi22x1 AOI22 oai22x1 OAI22
  sdfhx1 DFF dffasrhqnx1 DFF}
set kind_pins {INV A BUF A NAND2 {A B} NOR2 {A B} NAND3 {A B C} NOR3 {A B C} AOI22 {A1 A2 B1 B2} OAI22 {A1 A2 B1 B2} DFF D}
set kind_outputs {INV Y BUF Y NAND2 Y NOR2 Y NAND3 Y NOR3 Y AOI22 Y OAI22 Y DFF QN}
set free {}
set group_place {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_([rl])$} [$inst getName] -> group cell flavour]} continue
  set box [$inst getBBox]
  dict set group_place $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![dict exists $spare_kinds $cell]} continue
  set kind [dict get $spare_kinds $cell]
  set tied 1
  foreach pin [dict get $kind_pins $kind] {
    set term [$inst findITerm $pin]
    if {[$term getNet] eq "NULL" || [[$term getNet] getName] ne "spare_${group}_low"} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind [list $group $flavour $inst]
  }
}

proc net_object {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name in the base"
  }
  return $net
}

proc driver_point {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set box [[$term getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "patch: net [$net getName] has no driver"
}

# Registers that each gate feeds, for its place and flavour, up to the flops
# of new registers
set feeds {}
set fed {}
foreach rewire $rewires {
  lassign $rewire instance pin gate_net
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "patch: no register $instance in the base"
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pending [list $gate_net]
  set seen {}
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$name in $seen} continue
    lappend seen $name
    foreach gate $gates {
      if {[lindex $gate 0] ne $name} continue
      dict lappend feeds $name $point
      dict lappend fed $name [lindex $rewire 0]
      if {[lindex $gate 1] eq "DFF"} continue
      foreach input [lrange $gate 2 end] {
        if {[string match eco_* $input]} {
          lappend pending $input
        }
      }
    }
  }
}

# Base nets that a net of the plan comes from, through the plan's gates but
# not through its flops
proc plan_sources {name gates} {
  set sources {}
  set pending [list $name]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} continue
    lappend seen $net
    set gate [lsearch -inline -index 0 $gates $net]
    if {$gate eq ""} {
      lappend sources $net
    } elseif {[lindex $gate 1] ne "DFF"} {
      lappend pending {*}[lrange $gate 2 end]
    }
  }
  return $sources
}

# Each gate on the free spare of its function nearest the middle of its
# inputs' drivers and the registers it feeds. The RVT copy comes first and
# the LVT copy of the same group next, but a gate that feeds a register of
# patch_lvt_registers (the level's settings) takes the LVT copy first. The
# flops of new registers come first, each on a spare flop of the tree that
# clocks the register named with it, placed by the drivers of the logic
# ahead of its D and the registers it feeds, so that the gates that read it
# find it placed.
set output_net {}
set placed {}
set mapped {}
set used {}
set rerouted {}
set branch_pins {}
set report [open $reports/patch_spares.rpt w]
puts $report [format "%-8s %-6s %-24s %-6s %10s  %s" gate kind spare group "um" inputs]
set order [concat [lsearch -all -inline -index 1 $gates DFF] [lsearch -all -inline -not -index 1 $gates DFF]]
foreach gate $order {
  set inputs [lassign $gate name kind]
  set points {}
  if {$kind eq "DFF"} {
    foreach net [plan_sources [lindex $inputs 0] $gates] {
      lappend points [driver_point [net_object $net]]
    }
  } else {
    foreach input $inputs {
      if {[dict exists $placed $input]} {
        lappend points [dict get $placed $input]
      } else {
        lappend points [driver_point [net_object $input]]
      }
    }
  }
  if {[dict exists $feeds $name]} {
    lappend points {*}[dict get $feeds $name]
  }
  if {![llength $points]} {
    error "patch: $name has neither inputs nor loads to place it by"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  set candidates [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}]
  if {$kind eq "DFF"} {
    set reference [$block findInst [dict get $flop_clocks $name]]
    if {$reference eq "NULL"} {
      error "patch: no register [dict get $flop_clocks $name] in the base for the clock of $name"
    }
    set tree [clock_tree_of [$reference findITerm CLK]]
    set candidates [lmap spare $candidates {
      expr {[clock_tree_of [[lindex $spare 2] findITerm CLK]] eq $tree ? $spare : [continue]}
    }]
  }
  set best {}
  foreach spare $candidates {
    lassign $spare group flavour inst
    lassign [dict get $group_place $group] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    set wants_lvt 0
    foreach register [expr {[dict exists $fed $name] ? [dict get $fed $name] : {}}] {
      if {[lsearch -exact $patch_lvt_registers $register] >= 0} {
        set wants_lvt 1
      }
    }
    set rank [expr {$flavour eq ($wants_lvt ? "l" : "r") ? 0 : 1}]
    if {$best eq "" || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && $rank < [lindex $best 1])} {
      set best [list $distance $rank $spare]
    }
  }
  if {$best eq ""} {
    error "patch: no free spare $kind is left for $name"
  }
  lassign $best distance - spare
  lassign $spare group flavour inst
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
  dict set placed $name [dict get $group_place $group]
  dict set mapped $name $inst
  dict set output_net $name [[$inst findITerm [dict get $kind_outputs $kind]] getNet]
  [dict get $output_net $name] setDoNotTouch 0
  lappend used [list $name $kind [$inst getName] $group $flavour [expr {double($distance) / $dbu}]]
  puts $report [format "%-8s %-6s %-24s %-6s %10.1f  %s" $name $kind [$inst getName] $group \
    [expr {double($distance) / $dbu}] $inputs]
}
close $report

# Inputs from the tie net to the function's nets, in the plan's order
set connections [open $reports/patch_connections.rpt w]
puts $connections "change net pin"
set flop_pins {}
foreach gate $gates {
  set inputs [lassign $gate name kind]
  set inst [dict get $mapped $name]
  regexp {^spare_(\d+)_} [$inst getName] -> group
  $inst setDoNotTouch 0
  [net_object spare_${group}_low] setDoNotTouch 0
  lappend rerouted spare_${group}_low
  foreach pin [dict get $kind_pins $kind] input $inputs {
    set term [$inst findITerm $pin]
    set net [expr {[dict exists $output_net $input] ? [dict get $output_net $input] : [net_object $input]}]
    puts $connections "cut spare_${group}_low [$inst getName]/$pin"
    puts $connections "added [$net getName] [$inst getName]/$pin"
    $term disconnect
    $term connect $net
    if {[lsearch $branch_nets [$net getName]] >= 0} {
      dict lappend branch_pins [$net getName] "[$inst getName]/$pin"
    } else {
      lappend rerouted [$net getName]
    }
  }
  if {$kind eq "DFF"} {
    lappend flop_pins [$inst getName]/D
  }
  lappend rerouted [[dict get $output_net $name] getName]
}

# Registers to the patch
foreach rewire $rewires {
  lassign $rewire instance pin gate_net old_net
  set term [[$block findInst $instance] findITerm $pin]
  if {[[$term getNet] getName] ne $old_net} {
    error "patch: $instance/$pin is on [[$term getNet] getName], the plan says $old_net"
  }
  puts $connections "cut $old_net $instance/$pin"
  puts $connections "added [[dict get $output_net $gate_net] getName] $instance/$pin"
  $term disconnect
  $term connect [dict get $output_net $gate_net]
  lappend rerouted $old_net
}

# An RVT NAND2x1, NOR2x1 or wider gate of the patch whose loads lie further than
# patch_buffer_distance um (the level's settings) drives them through a spare
# buffer of its own group, since its slew on such a wire passes the limit.
set buffer_report [open $reports/patch_buffers.rpt w]
puts $buffer_report [format "%-24s %-24s %10s" net buffer "load um"]
foreach item $used {
  lassign $item name kind spare_name group flavour
  if {$flavour ne "r" || $kind ni {NAND2 NOR2 NAND3 NOR3 AOI22 OAI22}} continue
  set net [dict get $output_net $name]
  set driver_box [[$block findInst $spare_name] getBBox]
  set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set loads {}
  set reach 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    lappend loads $term
    set box [[$term getInst] getBBox]
    set reach [expr {max($reach, abs(([$box xMin] + [$box xMax]) / 2 - $dx) + abs(([$box yMin] + [$box yMax]) / 2 - $dy))}]
  }
  if {$reach <= $patch_buffer_distance * $dbu} continue

  set best {}
  foreach spare [expr {[dict exists $free BUF] ? [dict get $free BUF] : {}}] {
    lassign $spare buffer_group buffer_flavour inst
    if {$buffer_group != $group} continue
    lassign [dict get $group_place $buffer_group] gx gy
    set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
    set rank [expr {$buffer_flavour eq $flavour ? 0 : 1}]
    if {$best eq "" || $rank < [lindex $best 1]} {
      set best [list $distance $rank $spare]
    }
  }
  if {$best eq ""} {
    puts $buffer_report [format "%-24s %-24s %10.1f" [$net getName] "none left in group $group" [expr {double($reach) / $dbu}]]
    continue
  }
  lassign [lindex $best 2] buffer_group buffer_flavour buffer
  dict set free BUF [lsearch -all -inline -not -exact [dict get $free BUF] [lindex $best 2]]
  $buffer setDoNotTouch 0
  [net_object spare_${buffer_group}_low] setDoNotTouch 0
  set input [$buffer findITerm A]
  puts $connections "cut spare_${buffer_group}_low [$buffer getName]/A"
  puts $connections "added [$net getName] [$buffer getName]/A"
  $input disconnect
  $input connect $net
  set buffered [[$buffer findITerm Y] getNet]
  $buffered setDoNotTouch 0
  foreach term $loads {
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    puts $connections "cut [$net getName] $pin"
    puts $connections "added [$buffered getName] $pin"
    $term disconnect
    $term connect $buffered
  }
  lappend rerouted spare_${buffer_group}_low [$buffered getName]
  lappend used [list ${name}_buffer BUF [$buffer getName] $buffer_group $buffer_flavour [expr {double([lindex $best 0]) / $dbu}]]
  puts $buffer_report [format "%-24s %-24s %10.1f" [$net getName] [$buffer getName] [expr {double($reach) / $dbu}]]
}
close $buffer_report

close $connections

# Nets whose pins changed lose their wiring, for the router
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
  set net [net_object $name]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# D pins of the new registers' flops, for the timing reports after the patch
set channel [open $build_dir/patch_flops.txt w]
puts $channel [join $flop_pins \n]
close $channel

set channel [open $::env(PATCH_NETS) w]
foreach name $rerouted {
  puts $channel "reroute $name"
}
dict for {name pins} $branch_pins {
  puts $channel "branch $name $pins"
}
close $channel

puts "Patch: [llength $used] spares used, [llength $rerouted] nets to route again, [dict size $branch_pins] nets branched"
write_def $build_dir/patch.def
write_verilog $build_dir/patch.v
