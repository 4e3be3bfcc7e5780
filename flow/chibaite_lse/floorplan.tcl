# Top floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Moves a placed macro up and right by the least amount that puts the centre of every signal
# pin on its layer's tracks, and fixes it there.
proc place_on_tracks {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  set rules {x {} y {}}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set box [$term getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set axis y
      set tracks [[$block findTrackGrid $layer] getGridY]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set axis x
      set tracks [[$block findTrackGrid $layer] getGridX]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set rule [list [expr {($centre - [lindex $tracks 0]) % $pitch}] $pitch]
    if {$rule ni [dict get $rules $axis]} {
      dict lappend rules $axis $rule
    }
  }
  set shift {}
  foreach axis {x y} {
    for {set step 0} {$step < $dbu} {incr step} {
      set fits 1
      foreach rule [dict get $rules $axis] {
        lassign $rule residue pitch
        if {($residue + $step) % $pitch != 0} {
          set fits 0
          break
        }
      }
      if {$fits} break
    }
    if {!$fits} {
      error "no track offset under 1 um fits every pin of $name along $axis"
    }
    lappend shift [expr {$step / double($dbu)}]
  }
  place_macro -macro_name $name -location [list [expr {$x + [lindex $shift 0]}] [expr {$y + [lindex $shift 1]}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Die from the partition outline
# The partition's abstract is 140.6 x 102.1 um, a core of 138.5 x 99.9 um that
# its synthesized cells fill to 54%, and a margin of four rows. Four of them in
# a row with three 10 um channels and 5 um to the west and east edges make
# 2 x 5 + 4 x 140.6 + 3 x 10 = 602.5 um, which the track steps below bring to
# 602.0 um (channels of 9.7 um). At 3.5:1 the die is then 172.0 um high.
#
# What is left under the partitions is the south strip, 172.0 - 2 - 102.1 =
# 67.8 um. Its worst vertical cut carries about 930 signals: the response bus
# once (267), the key broadcast (169), and the request and result buses of up
# to three partitions. Long runs use M4 and M6 alone (M2 is about four times as
# resistive, and over the partitions the top has only M7, which runs
# north-south), at 60% of their tracks: 0.6 x (1 / 0.048 + 1 / 0.064) = 21.9
# signals a micron, so 42.5 um of the strip must be free of macros. The
# reorder macros stand upright (33.6 um tall, in two pairs 46 um wide), and
# there the cut has M6 over the whole strip but M4 only above the macros and
# their halos: 0.6 x (66.6 / 0.064 + 29.0 / 0.048) = 987 tracks for the 930
# signals.
#
# Steps of 0.576 um in x and 0.192 um in y are whole multiples of the M3 to M7
# track pitches, so the four partitions stand alike on the tracks and the
# channels come out equal.
set partition_master [[ord::get_db] findMaster lse_partition]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set partition_step [snap [expr {$partition_width + $partition_channel}] 0.576]
set edge_gap [snap $partition_edge_gap 0.576]
set die_width [expr {2 * $edge_gap + 3 * $partition_step + $partition_width}]
set die_height [snap [expr {$die_width / $die_aspect}] 0.270]

set strip_signals 930
set strip_track_use 0.6
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [[$tech findLayer $layer] getPitch]]}]
}
set strip_wiring [expr {$strip_signals / ($strip_track_use * $tracks_per_um)}]
set reorder_master [[ord::get_db] findMaster fakeregfile_128x64]
set reorder_width [um [$reorder_master getWidth]]
set reorder_height [um [$reorder_master getHeight]]
set partition_y [expr {floor(($die_height - $partition_north_gap - $partition_height) / 0.192) * 0.192}]
set reorder_top [expr {$core_margin + 2 * $macro_halo + $reorder_height}]
set m4_pitch [um [[$tech findLayer M4] getPitch]]
set m6_pitch [um [[$tech findLayer M6] getPitch]]
set strip_height [expr {$partition_y - $macro_halo - $core_margin}]
set tracks_by_macros [expr {$strip_track_use * ($strip_height / $m6_pitch + ($partition_y - $macro_halo - $reorder_top) / $m4_pitch)}]
puts [format "Die: %.3f x %.3f um for partitions of %.3f x %.3f um; south strip %.2f um, %.1f needed clear of macros; %.0f tracks by the reorder macros for %d signals" \
  $die_width $die_height $partition_width $partition_height $partition_y $strip_wiring $tracks_by_macros $strip_signals]
if {$strip_height < $strip_wiring || $tracks_by_macros < $strip_signals} {
  error "the south strip is $partition_y um high, too low for the $strip_signals signals that cross it"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions, u_part0 at the west end
set partitions [instances_of lse_partition]
if {[llength $partitions] != 4} {
  error "expected four lse_partition instances, found: $partitions"
}
set x $edge_gap
foreach name $partitions {
  place_on_tracks $name $x $partition_y R0
  set x [expr {$x + $partition_step}]
}

# Reorder window on the south edge
# The macros stand upright in two pairs whose pin edges face each other across a channel, as in
# the partitions: MY puts the pins of the west one on its east edge. Their 24 nm M4 pins sit
# 24 nm from the ends of the macros' own M4 supply bars and are reached only along M4. Turned
# on their side with the pins north, the router reached them from M5 between the bar ends and
# left over a thousand markers and shorts at the pins. A channel holds two halos, the pin
# escapes and about five BUFx2 of hold delay an input at 70% of its rows, as in the partitions.
# Bank 0 starts a seventh of the way in, past the key and result ports and key dispatch.
set hold_inputs 0
foreach term [$reorder_master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" && ![string match wmask* $name] && ![string match *clk $name]} {
    incr hold_inputs
  }
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
set reorder_channel [snap [expr {2 * $macro_halo + 1.0 + 2 * $hold_inputs * 5 * $buffer_area / (0.7 * $reorder_height)}] 0.576]
puts [format "Reorder macros: channel of %.3f um between the pins of each pair" $reorder_channel]

# The pins are reached by an M4 stub from a V4 on the M5 track nearest them. Where that
# track ran through the pin's centre, the via's M4 end reached past the 24 nm pin into the
# macro and shorted the bar ends (every marker of the first upright run was on the two
# macros placed so). Each macro is moved east by the least amount that puts an M5 track
# 4 nm outside its pin edge, on the channel's side.
proc clear_pin_access {name orientation} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set box [[$inst findITerm rdata_out\[0\]] getBBox]
  set edge [expr {$orientation eq "MY" ? [$box xMax] + 4 : [$box xMin] - 4}]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set shift [expr {($pitch - ($edge - [lindex $tracks 0]) % $pitch) % $pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
}
set x [expr {0.14 * $die_width}]
foreach {west east} [instances_of fakeregfile_128x64] {
  place_on_tracks $west [snap $x 0.576] [expr {$core_margin + $macro_halo}] MY
  clear_pin_access $west MY
  set x [expr {$x + $reorder_width + $reorder_channel}]
  place_on_tracks $east [snap $x 0.576] [expr {$core_margin + $macro_halo}] R0
  clear_pin_access $east R0
  set x [expr {$x + $reorder_width + 2 * $macro_halo}]
}

# Rows in the south strip and the edge gaps
# The channels between partitions hold no standard cells and stay plain routing. The gaps at
# the west and east edges keep short rows, so that the buffers of the pass-through ports stand
# at their pins: from buffers in the strip, each of the 272 bits would run down the 5 um gap
# and back up, 544 wires where the gap has some 310 tracks.
set strip_top [expr {round(($partition_y - $macro_halo) * $dbu)}]
set west_end [expr {round(($edge_gap - $macro_halo) * $dbu)}]
set east_start [expr {round(($die_width - $edge_gap + $macro_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top} continue
  set name [$row getName]
  set site [$row getSite]
  set step [$site getWidth]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {($west_end - [$box xMin]) / $step}]
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orientation HORIZONTAL $west_sites $step
  set east_x [expr {[$box xMin] + int(ceil(double($east_start - [$box xMin]) / $step)) * $step}]
  set east_sites [expr {([$box xMax] - $east_x) / $step}]
  odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orientation HORIZONTAL $east_sites $step
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pass-through pins level with the partitions' own
# tm_in goes straight into u_part0 and tm_out straight out of u_part3 across the edge gaps.
proc place_level_with {pattern inst_name edge_x} {
  global dbu
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach port [get_ports $pattern] {
    set name [get_property $port name]
    set term [$inst findITerm $name]
    set box [$term getBBox]
    set shape [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] \
      -location [list $edge_x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -force_to_die_boundary
  }
}
place_level_with tm_in_* [lindex $partitions 0] 0
place_level_with tm_out_* [lindex $partitions 3] $die_width

# South edge pins where release 1.0 put them
# The block's abstract is frozen since release 1.0: the key and result ports at the west end,
# the register port, TAP, test ports, clocks and resets in the middle, and the memory ports at
# the east end. The pin placer moves them with any change of the netlist or of the partitions'
# pins (357 of 845 moved in revision 1.2's first layout), so they come from the table of
# release 1.0's final DEF, made by scripts/frozen_pins.py.
set table [open flow/chibaite_lse/south_pins.tsv]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  foreach pin [[$block findBTerm $name] getBPins] {
    $pin setPlacementStatus PLACED
  }
}
close $table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}

# Write masks of the reorder macros on a tie cell of their own
# Synthesis puts every constant 1 of the top on one tie net: the reorder
# macros' 256 write-mask pins, the TAP's set pins and the partitions'
# numbers, spread over the die. The placement keeps a write-mask net whole,
# and one tie cell cannot drive the rest within the slew limit (T13: 54 pins
# at up to 3.9 ns), so the masks move to a tie cell of their own and the
# other pins are left to the repairs.
set split 0
foreach net_name [lsort -unique [lmap pin [get_pins -quiet -hierarchical */wmask_in*] {get_full_name [get_nets -of_objects $pin]}]] {
  set net [$block findNet $net_name]
  set driver ""
  set masks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match wmask_in* [[$iterm getMTerm] getName]]} {
      lappend masks $iterm
    }
  }
  if {[llength $masks] + 1 == [llength [$net getITerms]] && [llength [$net getBTerms]] == 0} continue
  set tie [odb::dbInst_create $block [[$driver getInst] getMaster] write_mask_tie_$split]
  set mask_net [odb::dbNet_create $block write_mask_$split]
  [$tie findITerm [[$driver getMTerm] getName]] connect $mask_net
  foreach iterm $masks {
    $iterm disconnect
    $iterm connect $mask_net
  }
  puts "Write masks: [llength $masks] pins moved from $net_name to write_mask_$split"
  incr split
}
