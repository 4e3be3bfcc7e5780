# Kit, libraries and settings of the level that DESIGN names
set design $::env(DESIGN)
source $::env(ESTIMATE_HOOK)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir flow/$design
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build_dir $build_root/$design
set synth_dir $build_root/synth/$design
file mkdir $build_dir/reports

# Defaults that a level may change
set flavours $::env(VT_FLAVOURS)
set macro_cells {}
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.6
set input_register_padding 0

# Repair and routing
# The margins come on top of the SDC's uncertainty. Setup repair aims 15 ps
# above zero, because repairs that aimed at zero left the partition's Barrett
# paths at +21 to +29 ps after routing by the flow's extraction, which reads
# some 8 ps below sign-off's there. Rows are filled with one set of fillers a
# flavour, since each threshold has its own implant layer.
set hold_margin 10
set setup_margin 15
set routing_adjustment 0.25
set filler_cells [concat {*}[lmap vt $flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# Spare cells, a group of gates in both flavours, a flop and a tie cell on
# each tile of about spare_pitch um
# A level may lay a finer grid over some columns of tiles, give the group
# nearest some registers a flop on their clock, and give the groups over
# other registers a flop with their reset (spares.tcl).
set spare_cells [concat {*}[lmap vt $flavours {list INVx2_ASAP7_75t_$vt BUFx2_ASAP7_75t_$vt NAND2x1_ASAP7_75t_$vt \
  NOR2x1_ASAP7_75t_$vt NAND3x1_ASAP7_75t_$vt NOR3x1_ASAP7_75t_$vt AOI22x1_ASAP7_75t_$vt OAI22x1_ASAP7_75t_$vt}]]
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_flop_cell SDFHx1_ASAP7_75t_R
set spare_reset_flop_cell DFFASRHQNx1_ASAP7_75t_R
set spare_high_cell TIEHIx1_ASAP7_75t_R
set spare_pitch 50.0
set spare_fine_columns {}
set spare_fine_pitch 25.0
set spare_clock_registers {}
set spare_reset_registers {}

# Scan
# A level names the scan_in and scan_out bits of its own chains, the registers
# kept off them, the lockup latch and the synchronizer stages that may not end
# a chain.
set scan_chains {}
set scan_band 10.0
set scan_excluded {}
set scan_lockup_cell {}
set synchronizer_first_stages {}

# Hardened blocks below the level, as abstracts and Liberty views by corner
set block_lefs {}
set block_libs {}

# Constraints
# A level's flow constraints leave its test pins free and so cover func,
# capture and mbist, but not shift on tck, which repairs behind the tree time
# as a mode of its own. A level without flow constraints uses its func mode.
set sdc_file constraints/$design/flow.sdc
set repair_modes {shift}
if {![file exists $sdc_file]} {
  set sdc_file constraints/$design/func.sdc
  set repair_modes {capture mbist shift}
}
source $flow_dir/setup.tcl

# Physical views
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $lef_dir/$cell.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# Corners
# CORNERS names them (SS, TT, FF), and SS is the default. A stage that repairs
# hold loads SS and FF together, and a session that writes views loads one.
# The cells come first, so that the session's units are ps and fF. The
# register files have a typical view alone, which serves every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set corner [lindex $corners 0]
set lib_dir $platform_dir/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set corner_libraries {}
foreach each $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
  set files {}
  foreach vt $flavours {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${each}_nldm_$release
    }
  }
  foreach cell $macro_cells {
    lappend files $lib_dir/$cell.lib
  }
  dict for {block views} $block_libs {
    if {![dict exists $views $each]} {
      error "$block has no $each timing view"
    }
    lappend files [dict get $views $each]
  }
  foreach file $files {
    read_liberty {*}$scene $file
  }
  dict set corner_libraries $each $files
}

# Hold repair
# Hold is padded with the kit's largest delay cell, HB4xp67, which gives about
# twice a BUFx4's delay at the fast corner from an eighth of its input load.
# It is freed for this repair alone, since no other repair should drive a
# wire with it, and the buffers are barred meanwhile, or the repair takes
# BUFx2 and BUFx4 for most pads.
set hold_cells {HB4xp67_ASAP7_75t_*}
set hold_barred {BUF*_ASAP7_75t_*}

proc repair_hold {margin} {
  global hold_cells hold_barred
  unset_dont_use $hold_cells
  set_dont_use $hold_barred
  repair_timing -hold -hold_margin $margin
  unset_dont_use $hold_barred
  set_dont_use $hold_cells
}

# Repairs slew, load and fanout on the given nets alone, every other net
# being dont_touch while it runs. Nets that were dont_touch before (spares,
# the write masks' tie net) are neither repaired nor released.
proc repair_nets {nets} {
  set block [ord::get_db_block]
  set kept [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
  set nets [lmap name $nets { expr {$name in $kept ? [continue] : $name} }]
  if {![llength $nets]} {
    return
  }
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $nets]
  repair_design -case_ports
  unset_dont_touch [get_nets *]
  foreach name $kept {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Synthesized netlist, or the database that an earlier stage saved
proc read_design {from} {
  global design synth_dir build_dir
  if {$from eq "netlist"} {
    read_verilog $synth_dir/$design.v
    link_design $design
  } else {
    read_db $build_dir/$from.odb
  }
}

proc read_constraints {} {
  global sdc_file platform_dir
  set_mode [file rootname [file tail $sdc_file]]
  read_sdc $sdc_file

  # Wires are estimated as the kit's extraction rules extract them, layer by
  # layer. The platform's single value per um prices a long wire on M6 or M7
  # at more than twice its resistance, and the repairs buffer it for that.
  source $platform_dir/setRC.tcl
  estimate_by_rules $platform_dir/rcx_patterns.rules
  set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Reads the sign-off modes of repair_modes beside the flow's constraints, each
# as a mode with a scene at every corner of the session, so that repairs and
# reports take in their paths too. The flow's constraints stand in a mode of
# their own name (read_constraints), since the first new mode would take the
# place of the default one and drop them. A mode's scenes are made before its
# constraints are read, or the port delays find no clock arrival to count
# from. Parasitics read from a file go to the scenes by the name that
# read_spef gave the file (spef).
proc read_repair_modes {{spef ""}} {
  global design repair_modes corners corner_libraries sdc_file
  set wires [expr {$spef ne "" ? [list -spef $spef] : {}}]
  foreach mode $repair_modes {
    set_mode $mode
    foreach each $corners {
      define_scene ${mode}_$each -mode $mode -liberty [dict get $corner_libraries $each] {*}$wires
    }
    read_sdc constraints/$design/$mode.sdc
  }
  set_mode [file rootname [file tail $sdc_file]]
}

# Saves the stage's database, its DEF and the netlist.
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}
