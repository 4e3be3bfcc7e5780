# Top level settings

# Reorder window macros
set macro_cells {fakeregfile_128x64}

# The partitions, a hardened block read as its abstract and one timing view a
# corner (PARTITION_VIEWS, the folder that its views stage writes)
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "$build_root/lse_partition/views"}]
lappend block_lefs $partition_views/lse_partition.lef
foreach each {SS TT FF} {
  dict set block_libs lse_partition $each $partition_views/lse_partition_$each.lib
}

# Signals on M2 to M7, with M1 for cell pins and rails and M8 and M9 for power
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
set partition_channel 10.0
set partition_edge_gap 5.0
set partition_north_gap 2.0
set die_aspect 3.5
set core_margin 1.08
set macro_halo 2.0

# Placement
# The strip is mostly wiring, so a moderate density keeps each unit near its pins and macros.
set place_density 0.55

# Spare cells
# The five middle tiles of the strip hold the register file, register port,
# TAP, MBIST controller, counter unit and request arbiter, and take groups at
# half the pitch. The group nearest the register port clocks its flop from
# cfg_clk. The TAP's registers stay off the chains and are cleared by
# trst_n, so the groups over it carry a flop of that kind.
set spare_fine_columns {4 8}
set spare_clock_registers u_reg_port.*
set spare_reset_registers u_tap.*

# Scan
# The top's own chains are scan_in/scan_out 48 to 63. The TAP's registers
# stay off them, since the TAP must work while the chains shift. Chains cross
# from the clk tree to the cfg_clk tree through a lockup latch.
set scan_chains {48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63}
set scan_band 10.0
set scan_excluded {u_tap.*}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set synchronizer_first_stages {*.first_stage*}
