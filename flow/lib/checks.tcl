# Checks that stop a stage

# Reads the constraints and stops if any line matched nothing or was dropped.
# Behind the tree the port delays time the design as they are read, and the
# timer then warns of arcs that the kit's fast libraries lack (STA-1122) and
# of what a block's timing model cannot tell (STA-3792, STA-3793). Those are
# no faults of the constraints.
proc read_constraints_strictly {} {
  global sdc_file
  tee -variable said {read_constraints}
  set faults [regexp -all -inline -line {^\[WARNING STA-(?!(?:1122|3792|3793)\])\d+\].*$} $said]
  if {[llength $faults]} {
    error "$sdc_file: [llength $faults] constraints match nothing or were dropped:\n[join $faults \n]"
  }
}

# Every endpoint is timed and every register clocked. The timer counts an
# endpoint that only a set_max_delay from an unclocked input reaches (a raw
# reset into its synchronizer) as unconstrained, so an endpoint with a slack
# is taken as timed.
proc check_endpoints {} {
  with_output_to_variable said {check_setup -verbose -unconstrained_endpoints -no_clock}
  set faults {}
  set section ""
  foreach line [split $said \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*unconstrained endpoint*" $section]} {
      # An input that nothing reads, such as the register address's byte
      # offset, has no path to time.
      set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
      if {$port ne "" && [get_property $port direction] eq "input"
          && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin ne ""} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} continue
      }
    }
    lappend faults "$section $name"
  }
  if {[llength $faults]} {
    error "timing is not constrained everywhere:\n[join $faults \n]"
  }
}

# Orientations that a master's LEF symmetry allows. X and Y allow the mirrors
# and, together, R180. R90 allows the quarter turns, and with a mirror every
# orientation.
proc allowed_orientations {master} {
  set x [$master getSymmetryX]
  set y [$master getSymmetryY]
  set quarter [$master getSymmetryR90]
  if {$quarter && ($x || $y)} {
    return {R0 R90 R180 R270 MX MY MXR90 MYR90}
  }
  set allowed R0
  if {$quarter} {
    lappend allowed R90 R180 R270
  }
  if {$x} {
    lappend allowed MX
  }
  if {$y} {
    lappend allowed MY
  }
  if {$x && $y} {
    lappend allowed R180
  }
  return $allowed
}

# Every macro is fixed inside the core, clear of the others, in an
# orientation that its LEF allows, with its signal pins on their layer's tracks.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set orientation [$inst getOrient]
    if {$orientation ni [allowed_orientations [$inst getMaster]]} {
      lappend faults "$name has orientation $orientation, which its LEF does not allow"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] \
          && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
      foreach pin [[$term getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          set grid [$block findTrackGrid $layer]
          set transform [odb::dbTransform]
          $transform setOrient $orientation
          $transform setOffset [$inst getOrigin]
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $rect
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
            set tracks [$grid getGridY]
          } else {
            set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
            set tracks [$grid getGridX]
          }
          if {$centre ni $tracks} {
            lappend faults "$name/[[$term getMTerm] getName] is off the [$layer getName] tracks"
          }
        }
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join [lrange $faults 0 19] \n]"
  }
  puts "Macros: [llength $macros] fixed in the core, apart, on their tracks"
}

# Every supply pin of every cell is on its net, and each net's grid is joined up.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not connected, such as [lrange $loose 0 4]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}
