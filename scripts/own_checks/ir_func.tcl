# Workload power of each partition copy (DESIGN lse_partition), or static IR
# drop of the routed top at that power (DESIGN chibaite_lse)
source flow/lib/setup.tcl
source flow/lib/checks.tcl

set out $::env(IR_FUNC_OUT)
set limits $::env(IR_LIMITS)
set vcd $::env(IR_FUNC_VCD)
set window $::env(IR_FUNC_WINDOW)
set inputs [list $build_dir/final.odb $build_dir/final.spef $limits $vcd $window]
if {$design eq "chibaite_lse"} {
  set bumps $::env(BUMPS)
  set partition_log $::env(PARTITION_POWER_LOG)
  lappend inputs $bumps $partition_log
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# Window of the dump, in its own steps of 1 ps
set file [open $window]
set text [read $file]
close $file
if {![regexp {"begin_ps":\s*(\d+)} $text -> begin_ps] || ![regexp {"end_ps":\s*(\d+)} $text -> end_ps]} {
  error "$window gives no window"
}

# Power of the register files for IR analysis
set file [open $limits]
set macro_power {}
foreach {- cell milliwatts} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([\d.]+)} [read $file]] {
  dict set macro_power $cell [expr {$milliwatts / 1000.0}]
}
close $file

# Layout and the functional constraints
read_design final
set ::clock_tree_built 1
set sdc_file constraints/$design/func.sdc
read_constraints_strictly
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

# Activity of the level's nets, from the dump of the workload. Each net's
# signal is given to every pin on it, since the dump holds nets alone. The
# count of annotated pins is taken from the read itself, because a later
# copy's read only gives the same pins new values.
proc read_workload {scope label} {
  global vcd begin_ps end_ps
  tee -variable said [list read_vcd -nets -scope $scope -begin_time $begin_ps -end_time $end_ps $vcd]
  if {![regexp -line {^Annotated (\d+) pin activities} $said -> annotated]} {
    set annotated 0
  }
  tee -variable said {report_activity_annotation}
  set total 0
  foreach {- count} [regexp -all -inline -line {^\S+\s+(\d+)\s*$} $said] {
    incr total $count
  }
  puts "activity of $label: $annotated of $total pins annotated from the workload"
}

# Power by cell group: the whole design and its hard macros, in watts
proc group_power {} {
  with_output_to_variable said {report_power -digits 4}
  puts $said
  if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $said -> macros] ||
      ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $said -> total]} {
    error "report_power gave no total"
  }
  return [list $total $macros]
}

set dump_top ir_func_tb/bench/dut

# Partition: each copy on its own part of the dump. Its register files count
# what the limits give them for IR analysis, in place of their Liberty power.
if {$design eq "lse_partition"} {
  set macros [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else { continue }
  }]
  set fixed 0.0
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_power $master]} {
      error "no power given for [$inst getName] ($master)"
    }
    set fixed [expr {$fixed + [dict get $macro_power $master]}]
  }
  foreach copy {u_part0 u_part1 u_part2 u_part3} {
    read_workload $dump_top/$copy lse_partition:$copy
    lassign [group_power] total liberty_macros
    set cells [expr {$total - $liberty_macros}]
    puts [format "workload power of %s: cells %.4e W, macros %.4e W (%d register files)" $copy $cells $fixed \
      [llength $macros]]
  }
  exit
}

# Top: its own nets, then the hard blocks at their given power
read_workload $dump_top chibaite_lse
lassign [group_power] total liberty_macros
puts [format "workload power of chibaite_lse cells: %.4e W" [expr {$total - $liberty_macros}]]

set file [open $partition_log]
set text [read $file]
close $file
set copy_power {}
foreach {- copy cells macros} [regexp -all -inline -line {^workload power of (u_part\d): cells (\S+) W, macros (\S+) W} $text] {
  dict set copy_power $copy [expr {$cells + $macros}]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "lse_partition"} {
    if {![dict exists $copy_power $name]} {
      error "$partition_log gives no workload power of $name"
    }
    set power [dict get $copy_power $name]
  } elseif {[dict exists $macro_power $master]} {
    set power [dict get $macro_power $master]
  } elseif {[[$inst getMaster] isBlock]} {
    error "no power given for $name ($master)"
  } else {
    continue
  }
  set_pdnsim_inst_power -inst $name -power $power
  puts "power of $name ($master): $power W"
}

# The kit gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Sources: the bumps' points on the M9 straps, at the corner's supply for VDD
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
set sources {}
foreach net {VDD VSS} volts [list $supply 0] {
  set start [string first "\n$net = \[" $text]
  set end [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} {
    error "$bumps has no $net list"
  }
  set points [regexp -all -inline {\[\s*"(\w+)",\s*([\d.]+),\s*([\d.]+)\s*\]} [string range $text $start $end]]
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
  set path $out/chibaite_lse_$net.vsrc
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
  dict set sources $net $path
}

# Drop of each rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [dict get $sources $net] -voltage_file $out/chibaite_lse_$net.csv
}
