# Scan flops and chains
#
# ASAP7's scan flop SDFHx1..4 is the twin of DFFHQNx1..3 with SE and SI added,
# and has only QN, so a chain inverts at every stage. The flops keep their
# names, so sign-off still pairs them with the RTL's registers.

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replaces every DFFHQN flop with its SDFH twin, SE on the scan enable port.
# Flops whose names match a pattern of excluded stay as they are.
proc swap_scan_flops {enable_port {excluded {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    if {[matches_any $name $excluded]} {
      incr kept
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    set region [$inst getRegion]
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    if {$region ne "NULL"} {
      $region addInst $scan
    }
    if {$status ne "NONE"} {
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    incr swapped
  }
  global_connect
  puts "Scan: $swapped flops swapped for their scan twins, $kept kept off the chains"
}

# The clock tree that a register pin hangs on: the first driver behind its
# clock pin that is neither a buffer, an inverter nor a clock gate, or a port.
proc clock_tree_of {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  error "clock of [[$term getInst] getName] not traced within 64 stages"
}

# Orders instances along a serpentine over bands of the given height, west
# to east in even bands and back in odd ones. Each entry of items is an
# instance or a list whose first element is a location {x y}.
proc serpentine {items band} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach item $items {
    if {[llength $item] > 1} {
      lassign [lindex $item 0] x y
    } else {
      lassign [$item getLocation] x y
    }
    set stripe [expr {int($y) / round($band * $dbu)}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Net that feeds the first scan input of a chain: the scan_in port's own net,
# or the net behind the buffers on it.
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_repeater $inst]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Terminal that takes the chain's last output toward scan_out: the port, or
# the input of the buffers ahead of it. A buffer that also drives other
# loads belongs to the function (repair shares them between the last flop's
# loads), so the walk stops short of it, or restitching would move those
# loads onto the new last flop.
proc chain_tail {chain} {
  set term [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  while 1 {
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set term [[$driver getInst] findITerm A]
  }
  return $term
}

# Takes every chain apart: lockup latches go, scan inputs are freed, and
# repeaters that fed only scan inputs go with them. The nets in kept stay.
proc unstitch_chains {kept} {
  set block [ord::get_db_block]
  set freed {}
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend freed [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      set term [$inst findITerm SI]
      lappend freed [$term getNet]
      $term disconnect
    }
  }
  set removed 0
  set freed [lsort -unique $freed]
  set gone {}
  while {[llength $freed]} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {$net eq "NULL" || $net in $kept || $net in $gone || [llength [$net getBTerms]]} continue
    set terms [$net getITerms]
    if {![llength $terms]} {
      odb::dbNet_destroy $net
      lappend gone $net
      continue
    }
    set driver [$net getFirstOutput]
    if {[llength $terms] != 1 || $driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    lappend gone $net
    lappend freed $input
    incr removed
  }
  puts "Scan: chains taken apart, $removed repeaters that fed only them removed"
}

# Stitches the scan flops into the chains numbered in chains, each from
# scan_in[n] to scan_out[n], of equal length within one flop.
#
# Flops are ordered along the serpentine within each clock tree, so each
# chain covers a compact part of the core. The flops of the smaller trees go
# into the middle of one chain of the largest tree's, so that every chain
# begins and ends on the main clock: a scan input or output on another
# clock's register would make a crossing of the port, and paths between
# trees are taken only twice. Once the tree is built, by_leaf orders
# the flops of each leaf buffer together, with the leaves along the
# serpentine: neighbours on one leaf need no hold cells on their scan path,
# while two leaves can be apart by more than the scan path's delay.
#
# Where two neighbours on a chain hang on different trees, a lockup latch on
# the launching flop's clock holds the data for half a cycle, since the two
# trees can be apart by more than the hold margin in shift. A chain whose
# last flop is a synchronizer's first stage (a name that matches
# tail_excluded) is ended on the flop before it, so that no scan output
# follows a stage that may be metastable, and no such stage launches into a
# lockup latch.
proc stitch_chains {chains band lockup_cell tail_excluded {by_leaf 0}} {
  set block [ord::get_db_block]
  if {![llength $chains]} {
    puts "Scan: no chains at this level"
    return
  }
  set ends {}
  foreach chain $chains {
    dict set ends $chain [list [chain_head $chain] [chain_tail $chain]]
  }
  if {$by_leaf} {
    unstitch_chains [lmap {chain pair} $ends {lindex $pair 0}]
  }

  # Flops by clock tree, and by leaf within it
  set trees {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend trees [clock_tree_of [$inst findITerm CLK]] $inst
  }
  set order [lsort -integer -decreasing -index 1 [lmap {tree flops} $trees {list $tree [llength $flops]}]]
  set ordered {}
  foreach entry $order {
    lassign $entry tree count
    puts "Scan: $count flops on the tree of $tree"
    if {!$by_leaf} {
      dict set ordered $tree [serpentine [dict get $trees $tree] $band]
      continue
    }
    set leaves {}
    foreach inst [dict get $trees $tree] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getFirstOutput] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
      set x 0.0
      set y 0.0
      foreach inst $members {
        lassign [$inst getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set count [llength $members]
      lappend groups [list [list [expr {$x / $count}] [expr {$y / $count}]] $members]
    }
    set members {}
    foreach group [serpentine $groups $band] {
      lappend members {*}[serpentine [lindex $group 1] $band]
    }
    dict set ordered $tree $members
  }

  # The smaller trees' flops in the middle of the middle chain
  set flops [dict get $ordered [lindex $order 0 0]]
  set others {}
  foreach entry [lrange $order 1 end] {
    lappend others {*}[dict get $ordered [lindex $entry 0]]
  }
  set total [expr {[llength $flops] + [llength $others]}]
  set count [llength $chains]
  set middle [expr {$count / 2}]
  set spot [expr {($middle * $total / $count + ($middle + 1) * $total / $count - [llength $others]) / 2}]
  set flops [concat [lrange $flops 0 $spot-1] $others [lrange $flops $spot end]]

  set tree_of {}
  dict for {tree members} $trees {
    foreach inst $members {
      dict set tree_of $inst $tree
    }
  }

  set total [llength $flops]
  set count [llength $chains]
  set latches 0
  set crossings 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set members [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    lassign [dict get $ends $chain] previous tail

    # No synchronizer stage at the end
    set last [expr {[llength $members] - 1}]
    for {set spot $last} {$spot > 0 && [matches_any [[lindex $members $spot] getName] $tail_excluded]} {incr spot -1} {}
    if {$spot < $last} {
      set members [concat [lrange $members 0 $spot-1] [lrange $members $spot+1 end] [list [lindex $members $spot]]]
    }

    # No lockup latch behind a synchronizer stage
    # The latch's D is a plain data pin, so a stage feeding it feeds more
    # than its second stage. Such a stage trades places with the flop before
    # it, when that one hangs on the same tree.
    for {set spot 0} {$spot < [llength $members] - 1} {incr spot} {
      set inst [lindex $members $spot]
      if {![matches_any [$inst getName] $tail_excluded]} continue
      if {[dict get $tree_of $inst] eq [dict get $tree_of [lindex $members $spot+1]]} continue
      set before [lindex $members $spot-1]
      if {$spot == 0 || [dict get $tree_of $before] ne [dict get $tree_of $inst] || [matches_any [$before getName] $tail_excluded]} {
        error "scan chain $chain: [$inst getName] is followed by a lockup latch, and no flop of its tree stands before it"
      }
      set members [lreplace $members $spot-1 $spot $inst $before]
    }

    # Stitch, with a lockup latch between trees
    set launch {}
    foreach inst $members {
      if {$launch ne "" && [dict get $tree_of $launch] ne [dict get $tree_of $inst]} {
        if {$lockup_cell eq ""} {
          error "scan chain $chain crosses from [dict get $tree_of $launch] to [dict get $tree_of $inst], and the level names no lockup latch"
        }
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] scan_lockup_${chain}_$latches]
        set held [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        [$latch findITerm Q] connect $held
        $latch setLocation {*}[$launch getLocation]
        $latch setPlacementStatus PLACED
        set previous $held
        incr latches
      } elseif {$launch ne "" && [[[$launch findITerm CLK] getNet] getFirstOutput] ne [[[$inst findITerm CLK] getNet] getFirstOutput]} {
        incr crossings
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set launch $inst
    }

    # The RTL ties scan_out low, so the port moves onto the last flop's output
    # and the tie goes if it drove nothing else.
    set tied [$tail getNet]
    $tail connect $previous
    if {$tied ne $previous} {
      set ties [lmap term [$tied getITerms] { expr {[string match TIE* [[[$term getInst] getMaster] getName]] ? [$term getInst] : [continue]} }]
      if {[llength $ties] == [llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }
    puts "Scan chain $chain: [llength $members] flops"
  }
  global_connect
  puts "Scan: $total flops on [llength $chains] chains, $latches lockup latches, $crossings steps between leaves of one tree"
}
