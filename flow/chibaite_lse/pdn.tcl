# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partitions, west to east, and the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lse_partition"} {
    lappend partitions [box_um [$inst getBBox]]
  }
}
set partitions [lsort -real -index 0 $partitions]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top

# M7 over the partitions and channels
# A VSS and a VDD strap every 5.4 um, starting 0.9 um into the core, from the first pair whose
# VSS strap lies wholly over the west partition to the last whose VDD strap lies wholly over
# the east one. The edge gaps get a pair of their own below.
set m7_first [expr {int(ceil(([lindex $partitions 0 0] + 0.272 - $core_left - 0.9) / 5.4))}]
set m7_last [expr {int(floor(([lindex $partitions end 2] - 0.272 - 1.088 - $core_left - 0.9) / 5.4))}]
set m7_offset [expr {0.9 + 5.4 * $m7_first}]
set m7_count [expr {$m7_last - $m7_first + 1}]

# Core grid
# M8 and M9 are thin (about 0.35 ohm a square), so both run a VDD and a VSS strap every 5.4 um.
# At 10.8 um the partitions' centres dropped 2.7%, over the top's 2.0% share, in the floorplan's
# IR run. Each 16 um bump pad then lies over two or three straps of its net. M7 crosses the
# partitions' M6 supply pins, and M5 and M6 serve the strip's rails.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset $m7_offset -number_of_straps $m7_count \
  -extend_to_boundary

# Second M7 pairs over the partitions
# Each partition draws about 95 mA, which reaches its M6 pins through the M7
# straps over it. With one pair every 5.4 um the drop at the partitions was
# 2.3% (specification, Top grid). A second pair halfway between doubles the
# landings. It is cut back to the partitions after pdngen, so that the strip
# keeps its M7 tracks.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset [expr {$m7_offset + 2.7}] \
  -number_of_straps [expr {$m7_count - 1}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary

# Edge gaps
# The gaps between the die's west and east edges and the outer partitions hold short rows of
# the tm_in and tm_out buffers, about 2.1 um wide, which the 10.8 um M5 pitch and the 5.4 um M7
# pitch meet only by chance: a grid without an M7 VDD strap in the east gap dropped 18% at the
# tm_out buffers. Each gap gets a VSS and VDD pair of M5 straps over the middle of its rows,
# which takes the rails up to the core's M6 straps, and a pair of M7 straps over the same line
# down from the M8 mesh.
foreach side {west east} {
  set gap_left [expr {$side eq "west" ? $core_left : [lindex $partitions end 2]}]
  set gap_right [expr {$side eq "west" ? [lindex $partitions 0 0] : $core_right}]
  set rows_left $gap_right
  set rows_right $gap_left
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] left - right
    if {$left >= $gap_left && $right <= $gap_right} {
      set rows_left [expr {min($rows_left, $left)}]
      set rows_right [expr {max($rows_right, $right)}]
    }
  }
  if {$rows_left >= $rows_right} {
    error "no rows in the $side edge gap ($gap_left to $gap_right um)"
  }
  set centre [expr {($rows_left + $rows_right) / 2}]
  puts [format "Power grid: %s edge gap rows %.3f to %.3f um, M5 and M7 pairs centred at %.3f um" $side $rows_left $rows_right $centre]
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset [expr {$centre - 0.096 - $core_left}] \
    -number_of_straps 1
  # The generator refuses a strap set that would end past the core, so the east pair moves in.
  set m7_gap_offset [expr {min($centre - 0.544, $core_right - 1.632) - $core_left}]
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset $m7_gap_offset \
    -number_of_straps 1 -extend_to_boundary
}

# Vias
# Above M6 the default cut arrays break the deck's spacing, so V6 and V7 cuts stand 78 nm apart
# and V8 cuts 114 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Top M7 straps onto the partitions' M6 supply pins
define_pdn_grid -name partition -macro -cells lse_partition -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Reorder macros
# The core's M5 straps stand 10.8 um apart and would miss the 8.4 um wide macros, so each gets
# its own M5 straps every 0.96 um across its M4 supply bars, up to the core's M6.
define_pdn_grid -name reorder -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid reorder -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.66
add_pdn_connect -grid reorder -layers {M4 M5}
add_pdn_connect -grid reorder -layers {M5 M6}

pdngen

# Channels between partitions
# They hold no rows, so the core grid's M5 and M6 straps and their vias there serve nothing, and
# its M6 straps ran into the pass-through pins on the partitions' edges (spacing and shorts at
# the partitions' pins in the first routed top). Only M7 and above cross the channels.
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend channels [lmap value [list [lindex $west 2] [lindex $west 1] [lindex $east 0]] {expr {round($value * $dbu)}}]
}
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set bottom [[$via getBottomLayer] getRoutingLevel]
      } else {
        set bottom [[$box getTechLayer] getRoutingLevel]
      }
      if {$bottom < 5 || $bottom > 6} continue
      foreach channel $channels {
        lassign $channel west bottom_y east
        if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= $bottom_y} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "Power grid: $removed M5 and M6 shapes and their vias taken out of the channels between partitions"

# Second M7 pairs cut back to the partitions
# The second pairs are the only M7 straps that stop at the core's edge, the
# others reaching the die's. Their shapes below the partitions' bottom edge
# go, with their V6 and V7 vias, and each strap keeps its part over the
# partitions.
set partition_bottom [expr {round([tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]] * $dbu)}]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set second_straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
        lappend second_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set cut 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] >= $partition_bottom} continue
      if {[$box isVia]} {
        set bottom [[[$box getBlockVia] getBottomLayer] getRoutingLevel]
        if {$bottom != 6 && $bottom != 7} continue
      } elseif {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set inside 0
      foreach strap $second_straps {
        if {[$box xMin] >= [lindex $strap 0] && [$box xMax] <= [lindex $strap 1]} {
          set inside 1
          break
        }
      }
      if {!$inside} continue
      if {![$box isVia] && [$box yMax] > $partition_bottom} {
        odb::dbSBox_create $swire $m7 [$box xMin] $partition_bottom [$box xMax] [$box yMax] STRIPE
      }
      odb::dbSBox_destroy $box
      incr cut
    }
  }
}
puts "Power grid: [llength $second_straps] second M7 straps, $cut of their shapes and vias below the partitions taken out"
