# Static IR drop of a routed level (DESIGN) in scan shift, at the corner that
# CORNERS names
source flow/lib/setup.tcl
source flow/lib/checks.tcl

set out $::env(SCAN_IR_OUT)
set limits $::env(IR_LIMITS)
set inputs [list $build_dir/final.odb $build_dir/final.spef $limits]
if {$design eq "chibaite_lse"} {
  set bumps $::env(BUMPS)
  set partition_log $::env(PARTITION_IR_LOG)
  lappend inputs $bumps $partition_log
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# Power of the hard blocks
# A register file counts what the limits give it for IR analysis, and a
# partition copy the whole power of the partition's own scan-shift run,
# macros included.
set file [open $limits]
set block_power {}
foreach {- cell milliwatts} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([\d.]+)} [read $file]] {
  dict set block_power $cell [expr {$milliwatts / 1000.0}]
}
close $file
if {$design eq "chibaite_lse"} {
  set file [open $partition_log]
  set found [regexp -line {^scan-shift power of lse_partition: (\S+) W$} [read $file] -> partition_power]
  close $file
  if {!$found} {
    error "$partition_log gives no scan-shift power of lse_partition"
  }
  dict set block_power lse_partition $partition_power
}

# Layout and the shift mode's constraints, with tck alone on every flop
read_design final
set ::clock_tree_built 1
set sdc_file constraints/$design/shift.sdc
read_constraints_strictly
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

# Activity
# The tester shifts alternating bits, so every register and every input
# toggles once a tck cycle, and the logic behind them follows.
set_power_activity -input -activity 1.0 -duty 0.5 -clock tck
set_power_activity -pins [all_registers -output_pins] -activity 1.0 -duty 0.5 -clock tck
report_power

# Hard blocks at their given power
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_power $master]
    puts "power of [$inst getName] ($master): [dict get $block_power $master] W"
  } elseif {[[$inst getMaster] isBlock]} {
    error "no power given for [$inst getName] ($master)"
  }
}

# The kit gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Sources
# A partition is fed at its supply pins, which the analysis takes by itself.
# The top is fed at the bumps' points on the M9 straps, at the corner's
# supply for VDD.
set sources {VDD {} VSS {}}
if {$design eq "chibaite_lse"} {
  set file [open [lindex [dict get $corner_libraries $corner] 0]]
  set found [regexp {nom_voltage\s*:\s*([\d.]+)} [read $file] -> supply]
  close $file
  if {!$found} {
    error "no supply voltage in the $corner cells"
  }
  set file [open $bumps]
  set text [read $file]
  close $file

  # The map must be that of this die, and every point on a strap of its net.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {![regexp {Die ([\d.]+) x ([\d.]+) um} $text -> width height]} {
    error "$bumps does not give the die it was made for"
  }
  puts [format "bumps: made for a die of %.2f x %.2f um, layout die %.2f x %.2f um" $width $height \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  file mkdir $out
  foreach net {VDD VSS} volts [list $supply 0] {
    set start [string first "\n$net = \[" $text]
    set end [string first "\n\]" $text $start]
    if {$start < 0 || $end < 0} {
      error "$bumps has no $net list"
    }
    set body [string range $text $start $end]
    set points [regexp -all -inline {\[\s*"(\w+)",\s*([\d.]+),\s*([\d.]+)\s*\]} $body]
    if {[llength $points] == 0} {
      error "$bumps has no $net points"
    }
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    # Each point feeds a square as wide as a strap.
    set path $out/${design}_$net.vsrc
    set file [open $path w]
    foreach {- layer x y} $points {
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set on 0
      foreach strap $straps {
        lassign $strap left bottom right top
        if {$px >= $left && $px <= $right && $py >= $bottom && $py <= $top} {
          set on 1
          break
        }
      }
      if {$layer ne "M9" || !$on} {
        error "$bumps: the $net point ($x, $y) on $layer is on none of the net's M9 straps"
      }
      puts $file "$x, $y, 1.6, $volts"
    }
    close $file
    puts "sources of $net: [expr {[llength $points] / 4}] bump points"
    dict set sources $net [list -vsrc $path]
  }
}

# Drop of each rail
file mkdir $out
foreach net {VDD VSS} {
  tee -variable said [list analyze_power_grid -net $net {*}[dict get $sources $net] -voltage_file $out/${design}_$net.csv]
  if {$net eq "VDD" && [regexp -line {^Total power\s*:\s*(\S+) W} $said -> total]} {
    puts "scan-shift power of $design: $total W"
  }
}
