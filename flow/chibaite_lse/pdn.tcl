# Top power grid: M8/M9 mesh from the bumps, M7 down into the partitions' M6 straps and the strip's rails

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 are thin (about 0.35 ohm a square), so both run a VDD and a VSS strap every 5.4 um;
# at 10.8 um the partitions' centres dropped 2.7%, over the top's 2.0% share, in the floorplan's
# IR run. Each 16 um bump pad then lies over two or three straps of its net. M7 crosses the
# partitions' M6 supply pins, and M5 and M6 serve the strip's rails.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 0.9 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary

# Vias
# Above M6 the default cut arrays break the deck's spacing, so V6 and V7 cuts stand 78 nm apart
# and V8 cuts 114 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: top M7 straps onto their M6 supply pins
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
set block [ord::get_db_block]
set edges [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "lse_partition" ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]] : [continue]}
}]]
set channels {}
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  lappend channels [list [lindex $west 1] [lindex $west 2] [lindex $east 0]]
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
