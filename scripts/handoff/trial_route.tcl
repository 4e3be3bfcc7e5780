# Trial top of a hand-off level for the router: the block's abstract as a macro, every signal pin routed to a port
set level $::env(LEVEL)
set trial_dir $::env(TRIAL_DIR)
set block_lef $::env(BLOCK_LEF)
set lef_dir $::env(PLATFORM_DIR)/lef
set trial_net_layers M2-M7
set margin 5.76

proc result {check verdict} {
  global level block_lef
  puts "readback: $level | [file tail $block_lef] | router, trial top | $check | $verdict"
}

if {![file isfile $block_lef]} {
  result "file missing" FAIL
  exit 1
}
if {![file isfile $trial_dir/${level}_trial.v]} {
  result "no trial top, since the pins of the views differ" FAIL
  exit 1
}

# Physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $block_lef
read_verilog $trial_dir/${level}_trial.v
link_design ${level}_trial

# Die around the block
# The margin and the block's corner are whole steps of 0.576 um in x and
# 0.192 um in y, multiples of the M3 to M7 pitches, so that the block's pins
# stay on the tracks as they were in its own layout.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set instance [$block findInst u_block]
set master [$instance getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set die_width [expr {ceil(($width + 2 * $margin) / 0.576) * 0.576}]
set die_height [expr {ceil(($height + 2 * $margin) / 0.192) * 0.192}]
set die [list 0 0 $die_width $die_height]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $die
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
$instance setPlacementStatus FIRM

# Ports, each near its block pin
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}

# Routes
set_routing_layers -signal $trial_net_layers
global_route -allow_congestion
set drc_report $trial_dir/${level}_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 0

# Results
# Every signal pin of the block must carry a wire, and the report of the
# last iteration lists what the router could not clean.
set unrouted {}
set routed 0
foreach term [$instance getITerms] {
  if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
  set net [$term getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unrouted [[$term getMTerm] getName]
  } else {
    incr routed
  }
}
set faults {}
set violations 0
if {[file isfile $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
} else {
  lappend faults "no report of violations"
}
set size [format "die %.1f x %.1f um" $die_width $die_height]
if {[llength $unplaced]} {
  lappend faults "[llength $unplaced] ports unplaced, such as [lrange $unplaced 0 2]"
}
if {[llength $unrouted]} {
  lappend faults "[llength $unrouted] block pins without a wire, such as [lrange $unrouted 0 2]"
}
if {$violations} {
  lappend faults "$violations violations left (${level}_route_drc.rpt)"
}
if {[llength $faults]} {
  result "$size, [join $faults {, }]" FAIL
} else {
  result "$size, $routed block pins routed to placed ports, 0 violations" PASS
}
