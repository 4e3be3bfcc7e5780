# Kit, libraries and design settings, read at the start of every stage
# DESIGN names the level; its own settings are in flow/$DESIGN/setup.tcl.
set design $::env(DESIGN)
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

# Scan: the scan_in and scan_out bits that the level's own chains use,
# registers kept off them, the lockup latch, and the synchronizer stages that
# may not end a chain
set scan_chains {}
set scan_band 10.0
set scan_excluded {}
set scan_lockup_cell {}
set synchronizer_first_stages {}

# Hardened blocks below the level: abstract LEFs, and for each block its
# Liberty views by corner
set block_lefs {}
set block_libs {}

# The flow's own constraints where a level has them, else its func mode
set sdc_file constraints/$design/flow.sdc
if {![file exists $sdc_file]} {
  set sdc_file constraints/$design/func.sdc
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

# Corners: SS unless CORNERS names others (SS, TT, FF). A stage that repairs
# hold loads SS and FF together; a session that writes views loads one. The
# cells come first, so that the session's units are ps and fF; the register
# files have a typical view alone, which serves every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set corner [lindex $corners 0]
set lib_dir $platform_dir/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach each $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
  foreach vt $flavours {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}VT_${each}_nldm_$release
    }
  }
  foreach cell $macro_cells {
    read_liberty {*}$scene $lib_dir/$cell.lib
  }
  dict for {block views} $block_libs {
    if {![dict exists $views $each]} {
      error "$block has no $each timing view"
    }
    read_liberty {*}$scene [dict get $views $each]
  }
}

# Reads the design and its constraints: the synthesized netlist, or the
# database that the stage before saved.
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
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Saves the stage's database, its DEF and the netlist.
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}
