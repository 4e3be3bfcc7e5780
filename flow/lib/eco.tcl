# ECO round on a routed database

# Margins that count as missed (ps), raised for a trial round by
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]

# Extracts the routed wires and reads them for every corner, and by name for
# the other modes' scenes, as the final stage does. The first call defines
# those scenes, and a later one reads the new wires under the same name.
proc eco_read_parasitics {spef first} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach each $corners {
    read_spef -corner $each $spef
  }
  read_spef -name eco $spef
  if {$first} {
    read_repair_modes eco
  }
}

# Endpoints whose slack over every scene lies under the margin
proc eco_endpoints_under {side margin} {
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $margin} {
      incr count
    }
  }
  return $count
}

# Nets that break a limit of the given kind (max_slew, max_capacitance, max_fanout)
proc eco_limit_nets {kind} {
  with_output_to_variable said {report_check_types -$kind -violators}
  set nets {}
  foreach line [split $said \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne ""} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}

# What misses, by kind (ends under the setup and hold margins, nets over a
# limit), and the worst slack of each scene
proc eco_misses {} {
  global eco_setup_margin eco_hold_margin
  set misses [dict create \
    setup [eco_endpoints_under max $eco_setup_margin] \
    hold [eco_endpoints_under min $eco_hold_margin]]
  foreach kind {max_slew max_capacitance max_fanout} {
    dict set misses $kind [llength [eco_limit_nets $kind]]
  }
  foreach scene [get_scenes] {
    dict set misses "setup WNS [get_name $scene]" [format %.1f [worst_slack -max -scene $scene]]
    dict set misses "hold WNS [get_name $scene]" [format %.1f [worst_slack -min -scene $scene]]
  }
  return $misses
}

# Every cell's master, origin and status, and every net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}

# Legalizes the new and resized cells alone: the others are locked while the
# placer runs, and placed again after it.
proc eco_legalize {snapshot} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $cells $name] master origin
    if {[[$inst getMaster] getName] eq $master && [$inst getOrigin] eq $origin} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Changes against the snapshot: counts of cells added, resized, moved and
# removed, and the nets whose pins or cells changed
proc eco_changes {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set touched {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      set change added
    } else {
      lassign [dict get $cells $name] master origin
      if {[[$inst getMaster] getName] ne $master} {
        set change resized
      } elseif {[$inst getOrigin] ne $origin} {
        set change moved
      } else {
        continue
      }
    }
    dict incr counts $change
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name -} $cells {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]
    }]]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  return [list $counts [dict keys $touched]]
}

# Takes the wires off the touched nets, so that the routers route them anew
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Violations in a router's report
proc eco_markers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    return "unread, see [file tail $file]"
  }
  return $count
}

# Report next to the database
proc eco_write_report {file verdict before after counts rerouted markers} {
  global design eco_setup_margin eco_hold_margin
  set labels [dict create setup "setup ends under [format %g $eco_setup_margin] ps" \
    hold "hold ends under [format %g $eco_hold_margin] ps" max_slew "nets over max slew" \
    max_capacitance "nets over max capacitance" max_fanout "nets over max fanout"]
  set channel [open $file w]
  puts $channel "ECO stage of $design: $verdict"
  puts $channel [format "%-28s %10s %10s" "" before after]
  dict for {kind value} $before {
    set later [expr {[dict exists $after $kind] ? [dict get $after $kind] : "-"}]
    set label [expr {[dict exists $labels $kind] ? [dict get $labels $kind] : $kind}]
    puts $channel [format "%-28s %10s %10s" $label $value $later]
  }
  dict for {kind value} $counts {
    puts $channel [format "%-28s %10s" "cells $kind" $value]
  }
  puts $channel [format "%-28s %10s" "nets rerouted" $rerouted]
  puts $channel [format "%-28s %10s" "router markers" $markers]
  close $channel
  puts "ECO report: $file"
}
