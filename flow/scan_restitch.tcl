# ==============================================================================
# scan_restitch.tcl
# Scan chains again by clock-tree leaf
# ==============================================================================

# Sourced by post_cts.tcl once the tree is built and the constraints are read.
# The chains keep their flops, their ends and their lengths. Within a chain,
# the flops of one leaf net follow one another, and leaves are taken latest
# first, so that a shift path leaves one leaf only for one that is clocked no
# later. Stitched by location alone, half the shift paths went from one leaf
# to another, and hold repair padded 746 of them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUFx|INVx|HB[0-9])} [[$inst getMaster] getName]]
}

# Next chain element after a net, through repeaters: a scan input, a lockup
# data pin or a scan output sink
proc chain_next {net sinks} {
  set pending [list $net]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    foreach port [$current getBTerms] {
      if {[dict exists $sinks $port]} {
        return $port
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $sinks $iterm]} {
        return $iterm
      }
      if {$pin eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
        return $iterm
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        return $iterm
      }
      if {[is_repeater $inst] && ![$inst isDoNotTouch]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# A head is the net behind the scan_in port and its port buffer; a tail is
# the pin that feeds the scan_out port or its port buffer.
set heads {}
set tails {}
set tail_sinks [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend heads $net

  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink $port
  set driver [restitch_driver [$port getNet]]
  if {$driver ne "NULL" && [[$driver getInst] isDoNotTouch] && [is_repeater [$driver getInst]]} {
    set sink [[$driver getInst] findITerm A]
  }
  lappend tails $sink
  dict set tail_sinks $sink $chain
}

# ------------------------------------------------------------------------------
# Present chains
# ------------------------------------------------------------------------------

# Each chain is walked from its head, so that it keeps its own flops.
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set net [lindex $heads $chain]
  for {set step 0} {$step < 100000} {incr step} {
    set sink [chain_next $net $tail_sinks]
    if {$sink eq "NULL"} {
      error "scan_restitch: chain $chain ends after [llength $flops] flops without its scan_out"
    }
    if {[dict exists $tail_sinks $sink]} {
      if {[dict get $tail_sinks $sink] != $chain} {
        error "scan_restitch: chain $chain ends at the scan_out of chain [dict get $tail_sinks $sink]"
      }
      break
    }
    set inst [$sink getInst]
    if {[string match scan_lockup_* [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  lappend members $flops
}

# ------------------------------------------------------------------------------
# Undo the stitch
# ------------------------------------------------------------------------------

# Scan inputs, lockups and chain ends are cut loose, and repeaters that then
# drive nothing are removed, back to the nets they hang on. Nets are kept by
# name, since one may be destroyed before it comes up again.
set loose {}
foreach flops $members {
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend loose [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set lockups_removed 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set data [$inst findITerm D]
  lappend loose [[$data getNet] getName]
  $data disconnect
  set output [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    lappend loose [$output getName]
  }
  incr lockups_removed
}
# Port buffers are kept untouched by repair, so they are opened for the
# reconnection alone.
set reopened {}
foreach sink $tails {
  lappend loose [[$sink getNet] getName]
  if {![catch {$sink getInst} inst]} {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend reopened $inst
    }
  }
  $sink disconnect
}

set repeaters_removed 0
while {[llength $loose]} {
  set loose [lassign $loose name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  set driver [restitch_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![is_repeater $inst] || [$inst isDoNotTouch]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr repeaters_removed
  if {$input ne "NULL"} {
    lappend loose [$input getName]
  }
}

# ------------------------------------------------------------------------------
# Order within each chain
# ------------------------------------------------------------------------------

proc restitch_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  error "scan_restitch: no clock root found from [$net getName]"
}

# Trees keep the order in which the chain met them, so lockups stay where
# they were. A leaf's time is the mean clock arrival of its flops here.
set band [expr {round(4.32 * $dbu)}]
set orders {}
foreach flops $members {
  set tree_rank [dict create]
  set leaf_sum [dict create]
  set leaf_count [dict create]
  set keyed {}
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set root [restitch_root $clock_net]
    if {![dict exists $tree_rank $root]} {
      dict set tree_rank $root [dict size $tree_rank]
    }
    set leaf [$clock_net getName]
    set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {![string is double -strict $time]} {
      error "scan_restitch: no clock arrival at [$inst getName]/CLK"
    }
    dict incr leaf_count $leaf
    dict set leaf_sum $leaf [expr {([dict exists $leaf_sum $leaf] ? [dict get $leaf_sum $leaf] : 0.0) + $time}]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list [dict get $tree_rank $root] $leaf $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set leaf_time [dict create]
  dict for {leaf sum} $leaf_sum {
    dict set leaf_time $leaf [expr {$sum / [dict get $leaf_count $leaf]}]
  }
  set keyed [lmap entry $keyed {linsert $entry 1 [expr {-[dict get $leaf_time [lindex $entry 1]]}]}]
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lappend orders [lmap entry $keyed {lindex $entry end}]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set leaf_changes 0
set report [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [lindex $heads $chain]
  set previous NULL
  set previous_root ""
  set index 0
  foreach inst [lindex $orders $chain] {
    set clock_net [[$inst findITerm CLK] getNet]
    set root [restitch_root $clock_net]
    if {$previous ne "NULL" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      puts $report "chain $chain lockup [$latch getName] $previous_root -> $root"
      incr lockups
    } elseif {$previous ne "NULL" && $clock_net ne [[$previous findITerm CLK] getNet]} {
      incr leaf_changes
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
    puts $report "chain $chain $index $root [$clock_net getName] [$inst getName]"
    set previous $inst
    set previous_root $root
    incr index
  }
  [lindex $tails $chain] connect $net
}
close $report
foreach inst $reopened {
  $inst setDoNotTouch 1
}
global_connect

puts "scan_restitch: [llength [join $orders]] flops in $chain_count chains, $leaf_changes changes of leaf,\
  $lockups lockup latches ($lockups_removed before), $repeaters_removed repeaters removed"
