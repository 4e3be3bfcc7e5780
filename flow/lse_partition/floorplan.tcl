# Partition floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Macro instances of one master, by name
proc macros_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Outline
# Cells are counted with every flop as its scan twin, since the flops are
# swapped right after this step, and the macros with them. Release 1.0 sized
# the core for 54% utilization, 100 um high, which with four rows of margin,
# the 3.5:1 die and a south strip of some 57 um fits the top, and the width
# followed from the area. The top's die, pins and frozen outline follow from
# that width, so the outline now stays release 1.0's, 370 rows of 2,593
# sites, and the cells must still fill it to 54% (53.5 to 54.5%).
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set rows 370
set sites 2593
set core_area [expr {$rows * $row_height * $sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set core_margin [expr {4 * $row_height}]
puts [format "Outline: cells %.0f um2 with scan flops, macros %.0f um2, core %.0f um2 at %.2f%%: %d rows of %d sites (%.1f x %.1f um)" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}] $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
if {$utilization < 0.535 || $utilization >= 0.545} {
  error [format "the cells fill %.2f%% of the partition's core, not 54%%" [expr {100 * $utilization}]]
}
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die [$block getDieArea]
set die_ux [um [$die xMax]]

# Macro row
# The seven register files stand in one row under the north edge. Their pins
# are all on one edge (M4), so neighbours are mirrored in pairs and two pin
# edges share one channel: context store 0 and 1, then 2 alone facing east,
# then the response buffer in two pairs, which the placer puts over the
# compare engine. Backs of pairs stand two halos apart.
set context_store [macros_of fakeregfile_128x64]
set response_buffer [macros_of fakeregfile_64x64]
set halo 1.0
set row [list \
  [lindex $context_store 0] MY channel [lindex $context_store 1] R0 gap \
  [lindex $context_store 2] MY channel \
  [lindex $response_buffer 0] MY channel [lindex $response_buffer 1] R0 gap \
  [lindex $response_buffer 2] MY channel [lindex $response_buffer 3] R0]

# Channels
# A channel holds the pin escapes of the edges that face it (M4 stubs
# climbing to M5 and M6, half a micron a side), a halo on each side, and the
# hold buffers of those macros' inputs: the macros want about 50 ps of hold,
# some five BUFx2 an input at the fast corner, placed at 70% in the channel's
# rows. The write mask is tied and the clocks come from the tree, so neither
# counts. For a pair of 128x64 files, 2 x 80 inputs give 2.5 um of buffers
# and a channel of about 5.5 um.
set hold_buffer_area [master_area [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]]
proc hold_inputs {inst} {
  set count 0
  foreach term [[$inst getMaster] getMTerms] {
    set name [$term getName]
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" && ![string match wmask* $name] && ![string match *clk $name]} {
      incr count
    }
  }
  return $count
}
proc channel_width {facing} {
  global hold_buffer_area halo site_width
  set inputs 0
  set height 0.0
  foreach inst $facing {
    incr inputs [hold_inputs $inst]
    set height [expr {max($height, [um [[$inst getMaster] getHeight]])}]
  }
  set buffers [expr {$inputs * 5 * $hold_buffer_area / (0.7 * $height)}]
  set width [expr {2 * $halo + [llength $facing] * 0.5 + $buffers}]
  return [expr {ceil($width / $site_width) * $site_width}]
}

# Widths along the row, west to east
set widths {}
for {set i 0} {$i < [llength $row]} {incr i} {
  set item [lindex $row $i]
  if {$item eq "channel"} {
    set facing {}
    if {[lindex $row $i-1] eq "MY"} { lappend facing [lindex $row $i-2] }
    if {[lindex $row $i+2] eq "R0"} { lappend facing [lindex $row $i+1] }
    lappend widths [channel_width $facing]
  } elseif {$item eq "gap"} {
    lappend widths [expr {2 * $halo}]
  } elseif {$item ni {MY R0}} {
    lappend widths [um [[$item getMaster] getWidth]]
  }
}
set row_width [tcl::mathop::+ {*}$widths]
puts "Macro row widths, west to east: [lmap width $widths {format %.2f $width}]"

# The row is centred, its tops flush with the core, and each macro is set
# down so that its M4 pins lie on M4 tracks.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set x [expr {floor(($core_lx + $core_ux - $row_width) / 2 / $site_width) * $site_width}]
set row_bottom $core_uy
set index 0
foreach {item} $row {
  if {$item in {MY R0}} continue
  set width [lindex $widths $index]
  incr index
  if {$item in {channel gap}} {
    set x [expr {$x + $width}]
    continue
  }
  set master [$item getMaster]
  set pin_box [[lindex [[$master findMTerm rdata_out\[0\]] getMPins] 0] getBBox]
  set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set bottom [expr {round($core_uy * $dbu) - [$master getHeight]}]
  set bottom [expr {$bottom - (($bottom + $pin_offset - [lindex $m4_tracks 0]) % $m4_pitch)}]
  set orientation [lindex $row [lsearch $row $item]+1]
  place_macro -macro_name [$item getName] -location [list $x [um $bottom]] -orientation $orientation -exact
  $item setPlacementStatus FIRM
  set row_bottom [expr {min($row_bottom, [um $bottom])}]
  set x [expr {$x + $width}]
}
puts [format "Macro row: %.1f um wide from x %.1f, bottom at y %.1f" $row_width [expr {$x - $row_width}] $row_bottom]

# Taps
# The halo keeps rows off the macro edges, so the channel rows stay clear of
# the pin escapes.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Pass-through pins
# tm_in on the west edge and tm_out on the east edge, bit for bit at the same
# height, so the bus crosses each channel between partitions straight. They
# fill a band just under the macro row, every other track of M6 and M4.
set band_top [expr {$row_bottom - $halo - 0.5}]
proc band_slots {layer top count} {
  set slots {}
  set skip 0
  foreach y [lreverse [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]] {
    if {[um $y] >= $top} continue
    if {$skip} {
      set skip 0
      continue
    }
    lappend slots [list [um $y] $layer]
    set skip 1
    if {[llength $slots] == $count} break
  }
  return $slots
}
set slots [lsort -real -decreasing -index 0 [concat [band_slots M6 $band_top 136] [band_slots M4 $band_top 136]]]
set bits {}
for {set i 0} {$i < 16} {incr i} { lappend bits ctrl\[$i\] }
for {set i 0} {$i < 256} {incr i} { lappend bits data\[$i\] }
foreach bit $bits slot $slots {
  lassign $slot y layer
  place_pin -pin_name tm_in_$bit -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name tm_out_$bit -layer $layer -location [list $die_ux $y] -force_to_die_boundary
}
set band_bottom [lindex $slots [llength $bits]-1 0]
puts [format "Pass-through band: y %.1f to %.1f" $band_bottom $band_top]

# Pass-through register
# Its 272 flops stand in the band at mid-width, so that the bus runs along
# the band on M4 and M6 and the response buffer's write path crosses it on M3
# and M5. The region holds them at a third of its area, which leaves room for
# the buffers and hold cells that repairs put beside them.
set stage_flops [get_fanin -to [get_ports tm_out_*] -startpoints_only -only_cells]
set flop_area 0.0
foreach cell $stage_flops {
  set flop_area [expr {$flop_area + [master_area [[$block findInst [get_full_name $cell]] getMaster]]}]
}
set region_width [expr {3 * $flop_area / ($band_top - $band_bottom)}]
set region_lx [expr {($core_lx + $core_ux - $region_width) / 2}]
set stage_region [odb::dbRegion_create $block pass_through]
odb::dbBox_create $stage_region [expr {round($region_lx * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round(($region_lx + $region_width) * $dbu)}] [expr {round($band_top * $dbu)}]
$stage_region setRegionType INCLUSIVE
foreach cell $stage_flops {
  $stage_region addInst [$block findInst [get_full_name $cell]]
}
puts [format "Pass-through register: %d flops in %.1f x %.1f um at mid-width" [llength $stage_flops] $region_width [expr {$band_top - $band_bottom}]]

# Pins toward the top
# Every other port is on the south edge, in three stretches. From west to
# east these are dispatch, table and results under the context store, then
# control, test and the clock in the middle, and then requests and responses
# under the response buffer.
set south_groups [list \
  [get_ports {disp_* ctx_free tbl_* bank_* hop_limit* addr_idle pres_* restart_pulse}] \
  [get_ports {clk rst_n eng_clear part_id* test_mode scan_* mbist_*}] \
  [get_ports {preq_* prsp_* rbuf_release*}]]
set south_count 0
foreach group $south_groups { incr south_count [llength $group] }
set x $core_lx
foreach group $south_groups {
  set width [expr {($core_ux - $core_lx) * [llength $group] / $south_count}]
  set_io_pin_constraint -pin_names $group -region [format "bottom:%.2f-%.2f" $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
place_pins -hor_layers M4 -ver_layers M5
