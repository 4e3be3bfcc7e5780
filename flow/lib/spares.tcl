# Spare cells for a later metal-only change, in groups on a grid over the rows
#
# The pitch and the group's cells are derived in the specification (Sizes and
# margins, Spare cells). Every spare carries the prefix spare_, so that counts
# and checks can hold them apart from the function's cells.

# Area of a box that rows cover
proc spare_row_area {box rows} {
  lassign $box x1 y1 x2 y2
  set area 0.0
  foreach row $rows {
    lassign $row a1 b1 a2 b2
    set width [expr {min($x2, $a2) - max($x1, $a1)}]
    set height [expr {min($y2, $b2) - max($y1, $b1)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

# Whether a row holds a group of this width centred on the point, with a margin at both ends
proc spare_fits {x y width margin rows} {
  foreach row $rows {
    lassign $row a1 b1 a2 b2
    if {$y >= $b1 && $y < $b2 && $x - $width / 2 - $margin >= $a1 && $x + $width / 2 + $margin <= $a2} {
      return 1
    }
  }
  return 0
}

# The net at the root of a register pin's tree: behind the buffers and clock
# gates on it, but not behind an inverter, which would change the edge
proc spare_root_net {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
  error "the root of [[$term getInst] getName]/[[$term getMTerm] getName] is not traced within 64 stages"
}

# Pins of the registers whose names match the pattern, of masters that match
# kinds
proc spare_register_pins {pattern pin {kinds {SDF* DFF*}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![matches_any [[$inst getMaster] getName] $kinds]} continue
    if {[string match spare_* [$inst getName]]} continue
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend found $term
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern with a connected pin $pin"
  }
  return $found
}

# The root net that most of these pins hang on
proc spare_common_net {terms} {
  set counts {}
  foreach term $terms {
    dict incr counts [spare_root_net $term]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# Mean location of the instances of these pins
proc spare_centre {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [[$term getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

# Tiles of about pitch um over a box of the core, {x1 y1 x2 y2 grid column},
# without the columns in skipped
proc spare_tiles {box pitch grid {skipped {}}} {
  lassign $box x1 y1 x2 y2
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set columns [expr {max(1, round(($x2 - $x1) / ($pitch * $dbu)))}]
  set rows [expr {max(1, round(($y2 - $y1) / ($pitch * $dbu)))}]
  set width [expr {double($x2 - $x1) / $columns}]
  set height [expr {double($y2 - $y1) / $rows}]
  set tiles {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {$column in $skipped} continue
      set left [expr {$x1 + $column * $width}]
      set bottom [expr {$y1 + $row * $height}]
      lappend tiles [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}] $grid $column]
    }
  }
  puts [format "Spares: %s grid of %d x %d tiles of %.1f x %.1f um" $grid $columns $rows \
    [expr {$width / $dbu}] [expr {$height / $dbu}]]
  return $tiles
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  return $master
}

# Places one group of spare cells in each tile of about spare_pitch um square
# over the core, and of spare_fine_pitch over the columns of those tiles that
# spare_fine_columns names (first and last), each group tied low by a tie cell
# of its own. A tile that rows cover by less than half (macros, blocks,
# channels) gets no group. The group stands at the point of the tile nearest
# its centre, on a 5 x 5 grid of candidates, where a row holds it with margin
# um to spare at each end, and the legalizer takes it from there. Groups are
# numbered from west to east.
#
# Each group has one flop with its D tied low. It is a scan flop on the tree
# of the level's scan flops, or, in the group nearest the registers of
# spare_clock_registers, on theirs, and the chains take it when they are
# stitched. The groups of the two columns over the registers of
# spare_reset_registers (the TAP) hold a flop with an asynchronous reset
# instead, on those registers' clock and reset, with its set pin tied high by
# a second tie cell, and no chain takes it. Gates, tie cells and the nets
# that no chain takes are dont_touch, so that the repairs leave them. The
# flops are not, because the tree builder stops at a dont_touch sink.
proc place_spares {margin} {
  global spare_cells spare_tie_cell spare_flop_cell spare_pitch spare_fine_columns spare_fine_pitch
  global spare_clock_registers spare_reset_registers spare_reset_flop_cell spare_high_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin_dbu [expr {round($margin * $dbu)}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Masters and the widest group
  set gates [lmap name $spare_cells {spare_master $name}]
  set tie [spare_master $spare_tie_cell]
  set flop [spare_master $spare_flop_cell]
  set reset_flop [spare_master $spare_reset_flop_cell]
  set high [spare_master $spare_high_cell]
  set group_width 0
  foreach master [concat $gates [list $tie $reset_flop $high]] {
    incr group_width [$master getWidth]
  }

  # Tiles, the fine grid over its columns of the coarse one
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set coarse_columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($spare_pitch * $dbu)))}]
  set coarse_width [expr {double([$core xMax] - [$core xMin]) / $coarse_columns}]
  set fine {}
  if {[llength $spare_fine_columns]} {
    lassign $spare_fine_columns first last
    for {set column $first} {$column <= $last} {incr column} {
      lappend fine $column
    }
  }
  set tiles [spare_tiles $core_box $spare_pitch coarse $fine]
  if {[llength $fine]} {
    set fine_box [list [expr {[$core xMin] + $first * $coarse_width}] [$core yMin] \
      [expr {[$core xMin] + ($last + 1) * $coarse_width}] [$core yMax]]
    lappend tiles {*}[spare_tiles $fine_box $spare_fine_pitch fine]
  }

  # Group places: the point nearest each tile's centre that a row holds
  set places {}
  foreach tile $tiles {
    lassign $tile x1 y1 x2 y2 grid column
    set tile_width [expr {$x2 - $x1}]
    set tile_height [expr {$y2 - $y1}]
    if {[spare_row_area [list $x1 $y1 $x2 $y2] $rows] < 0.5 * $tile_width * $tile_height} continue
    set centre_x [expr {$x1 + $tile_width / 2}]
    set centre_y [expr {$y1 + $tile_height / 2}]
    set best {}
    for {set i 0} {$i < 5} {incr i} {
      for {set j 0} {$j < 5} {incr j} {
        set x [expr {$x1 + ($i + 0.5) * $tile_width / 5}]
        set y [expr {$y1 + ($j + 0.5) * $tile_height / 5}]
        if {![spare_fits $x $y $group_width $margin_dbu $rows]} continue
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$best ne ""} {
      lappend places [list [lindex $best 1] [lindex $best 2] $grid $column $x1 $x2]
    }
  }
  set places [lsort -real -index 1 $places]
  set places [lsort -real -index 0 $places]

  # Nets of the scan flops
  set scan_clocks [spare_register_pins * CLK SDFH*]
  set clock [spare_common_net $scan_clocks]
  set enable [spare_common_net [spare_register_pins * SE SDFH*]]

  # Groups over the TAP: the two neighbouring columns whose middle lies
  # nearest its registers
  set reset_groups {}
  if {[llength $spare_reset_registers]} {
    set reset_clocks [spare_register_pins $spare_reset_registers CLK]
    set reset_clock [spare_common_net $reset_clocks]
    set reset [spare_common_net [spare_register_pins $spare_reset_registers RESETN]]
    set reset_x [lindex [spare_centre $reset_clocks] 0]
    set grid [expr {[llength $fine] ? "fine" : "coarse"}]
    set spans {}
    foreach place $places {
      lassign $place - - place_grid column x1 x2
      if {$place_grid eq $grid} {
        dict set spans $column [list $x1 $x2]
      }
    }
    set best {}
    foreach column [lsort -integer [dict keys $spans]] {
      if {![dict exists $spans [expr {$column + 1}]]} continue
      set middle [expr {([lindex [dict get $spans $column] 0] + [lindex [dict get $spans [expr {$column + 1}]] 1]) / 2.0}]
      if {$best eq "" || abs($middle - $reset_x) < [lindex $best 0]} {
        set best [list [expr {abs($middle - $reset_x)}] $column]
      }
    }
    if {$best eq ""} {
      error "no two neighbouring columns of spare groups for the registers of $spare_reset_registers"
    }
    set columns [list [lindex $best 1] [expr {[lindex $best 1] + 1}]]
    for {set index 0} {$index < [llength $places]} {incr index} {
      lassign [lindex $places $index] - - place_grid column
      if {$place_grid eq $grid && $column in $columns} {
        lappend reset_groups $index
      }
    }
    puts [format "Spares: groups %s over %s (x = %.1f um) carry reset flops, columns x = %.1f to %.1f um" \
      [join $reset_groups ", "] $spare_reset_registers [expr {$reset_x / $dbu}] \
      [expr {[lindex [dict get $spans [lindex $columns 0]] 0] / $dbu}] [expr {[lindex [dict get $spans [lindex $columns 1]] 1] / $dbu}]]
  }

  # The group nearest the registers of spare_clock_registers
  set clock_group -1
  if {[llength $spare_clock_registers]} {
    set other_clocks [spare_register_pins $spare_clock_registers CLK SDFH*]
    set other_clock [spare_common_net $other_clocks]
    lassign [spare_centre $other_clocks] cx cy
    set best {}
    for {set index 0} {$index < [llength $places]} {incr index} {
      if {$index in $reset_groups} continue
      lassign [lindex $places $index] x y
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index]
      }
    }
    set clock_group [lindex $best 1]
    puts [format "Spares: group %d's flop on %s, %.1f um from the middle of %s" $clock_group \
      [$other_clock getName] [expr {[lindex $best 0] / $dbu}] $spare_clock_registers]
  }

  set cells 0
  set flops 0
  for {set index 0} {$index < [llength $places]} {incr index} {
    lassign [lindex $places $index] x y
    set group spare_$index
    set is_reset [expr {$index in $reset_groups}]
    set masters $gates
    lappend masters [expr {$is_reset ? $reset_flop : $flop}] $tie
    if {$is_reset} {
      lappend masters $high
    }
    set width 0
    foreach master $masters {
      incr width [$master getWidth]
    }

    # Cells side by side, the tie cells last
    # Net names differ from every cell name, which a netlist reader requires.
    set low [odb::dbNet_create $block ${group}_low]
    if {$is_reset} {
      odb::dbNet_create $block ${group}_high
    }
    set left [expr {round($x - $width / 2.0)}]
    set bottom [expr {round($y)}]
    foreach master $masters {
      if {$master eq $tie} {
        set inst [odb::dbInst_create $block $master ${group}_tie]
        [$inst findITerm L] connect $low
      } elseif {$master eq $high} {
        set inst [odb::dbInst_create $block $master ${group}_tie_high]
        [$inst findITerm H] connect [$block findNet ${group}_high]
      } else {
        regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> kind vt
        set inst [odb::dbInst_create $block $master ${group}_[string tolower ${kind}_$vt]]
        foreach term [$inst getITerms] {
          set mterm [$term getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
          if {[$mterm getIoType] eq "OUTPUT"} {
            set output [odb::dbNet_create $block [$inst getName]_[string tolower [$mterm getName]]]
            $term connect $output
            $output setDoNotTouch [expr {$master ne $flop}]
          }
        }
      }

      if {$master eq $flop} {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect [expr {$index == $clock_group ? $other_clock : $clock}]
        [$inst findITerm SE] connect $enable
        incr flops
      } elseif {$master eq $reset_flop} {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $reset_clock
        [$inst findITerm RESETN] connect $reset
        [$inst findITerm SETN] connect [$block findNet ${group}_high]
        incr flops
      } else {
        foreach term [$inst getITerms] {
          if {[[$term getMTerm] getSigType] eq "SIGNAL" && [[$term getMTerm] getIoType] eq "INPUT"} {
            $term connect $low
          }
        }
        $inst setDoNotTouch 1
      }
      $inst setOrigin $left $bottom
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      incr cells
    }
    foreach net [list $low [$block findNet ${group}_high]] {
      if {$net ne "NULL"} {
        $net setDoNotTouch 1
      }
    }
  }
  global_connect
  puts "Spares: $cells cells in [llength $places] groups, $flops flops ([llength $reset_groups] with a reset)"
  return $cells
}

# Spares of the level, counted apart: groups, cells by master
proc report_spares {file} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict incr counts [[$inst getMaster] getName]
    incr total
  }
  set channel [open $file w]
  puts $channel "spare cells: $total"
  foreach master [lsort [dict keys $counts]] {
    puts $channel "  $master [dict get $counts $master]"
  }
  close $channel
  puts "Spare cells: $total, apart from the function's cells"
  return $total
}
