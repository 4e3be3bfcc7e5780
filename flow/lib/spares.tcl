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

# Places one group of spare_cells (masters) in each tile of about pitch um
# square over the core, tied low by a tie cell of its own. A tile that rows
# cover by less than half (macros, blocks, channels) gets no group. The group
# stands at the point of the tile nearest its centre, on a 5 x 5 grid of
# candidates, where a row holds it with margin um to spare at each end, and
# the legalizer takes it from there. Every spare and its nets are
# dont_touch, so that the repairs leave them.
proc place_spares {spare_cells tie_cell pitch margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin_dbu [expr {round($margin * $dbu)}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Group masters and width
  set masters {}
  set group_width 0
  foreach name [concat $spare_cells [list $tie_cell]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell $name is not in the libraries"
    }
    lappend masters $master
    incr group_width [$master getWidth]
  }
  set tie_master [lindex $masters end]

  # Tiles
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  set columns [expr {max(1, round($core_width / ($pitch * $dbu)))}]
  set tile_rows [expr {max(1, round($core_height / ($pitch * $dbu)))}]
  set tile_width [expr {double($core_width) / $columns}]
  set tile_height [expr {double($core_height) / $tile_rows}]

  set groups 0
  set cells 0
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x1 [expr {[$core xMin] + $column * $tile_width}]
      set y1 [expr {[$core yMin] + $tile_row * $tile_height}]
      set tile [list $x1 $y1 [expr {$x1 + $tile_width}] [expr {$y1 + $tile_height}]]
      if {[spare_row_area $tile $rows] < 0.5 * $tile_width * $tile_height} continue

      # Point nearest the tile's centre that a row holds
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
      if {$best eq ""} continue
      lassign $best - x y

      # Cells side by side, the tie cell last, all inputs on its output
      set group spare_${groups}
      # Net names differ from every cell name, which a netlist reader requires.
      set tie_net [odb::dbNet_create $block ${group}_low]
      set left [expr {round($x - $group_width / 2.0)}]
      set bottom [expr {round($y)}]
      foreach master $masters {
        if {$master eq $tie_master} {
          set inst [odb::dbInst_create $block $master ${group}_tie]
        } else {
          regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> kind vt
          set inst [odb::dbInst_create $block $master ${group}_[string tolower ${kind}_$vt]]
        }
        foreach term [$inst getITerms] {
          set mterm [$term getMTerm]
          if {[$mterm getSigType] ne "SIGNAL"} continue
          if {$master eq $tie_master || [$mterm getIoType] eq "INPUT"} {
            $term connect $tie_net
          } else {
            set output [odb::dbNet_create $block [$inst getName]_[string tolower [$mterm getName]]]
            $term connect $output
            $output setDoNotTouch 1
          }
        }
        $inst setOrigin $left $bottom
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr left [$master getWidth]
        incr cells
      }
      $tie_net setDoNotTouch 1
      incr groups
    }
  }
  global_connect
  puts "Spares: $cells cells in $groups groups of [llength $masters] on $columns x $tile_rows tiles of\
    [format %.1f [expr {$tile_width / $dbu}]] x [format %.1f [expr {$tile_height / $dbu}]] um"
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
