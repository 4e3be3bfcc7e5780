# Synthesis of one level with gatesyn (TOP OUT_DIR SDC RTL_FILES...)
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set lib_dir [file join $env(PLATFORM_DIR) lib NLDM]
set flavours $env(VT_FLAVOURS)
file mkdir $out_dir

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# Slow-corner cells of each flavour
# The first library read sets the units, so the cells (ps, fF) come before
# the register files (ns, pF).
foreach vt $flavours {
  foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Hardened blocks below this level (BLOCK_VIEWS: module and slow view, in
# pairs) are timed by their views, and their RTL stays a black box.
set blackboxes {}
if {[info exists env(BLOCK_VIEWS)]} {
  foreach {module view} $env(BLOCK_VIEWS) {
    read_liberty $view
    lappend blackboxes -blackbox $module
  }
}

# Cells left out
# DFFHQx4 has no scan twin and the layout swaps plain flops for SDFH after the
# floorplan. The weakest sizes are barred as in the platform, to ease routing.
# Tie cells come from the first flavour in VT_FLAVOURS.
set_dont_use {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set tie_vt [lindex $flavours 0]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$tie_vt H] -low [list TIELOx1_ASAP7_75t_$tie_vt L] -per_port

# Registers as written
# Every register of the RTL keeps its own cell and value, also where it equals
# or inverts another, so that sign-off can pair registers with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The context state is a flop array of 128 x 54 bits, over the default limit
# for arrays built from registers.
set_memory_limit 16384

# Units stay as modules, so that cells can be counted by unit; logic is still
# optimised across their borders.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$blackboxes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also one whose enable is always on.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
