# ==============================================================================
# scan_stitch.tcl
# Scan chains by location, lockup latches, scan_en tree
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Clock tree of a net: the clock mux, port or register at its root,
# followed back through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [input_net $inst A]
    } elseif {[regexp {^ICG} $master]} {
      set net [input_net $inst CLK]
    } else {
      return [$inst getName]
    }
  }
  error "scan_stitch: no clock root found from [$net getName]"
}

proc net_for {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc make_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Scan flops by clock tree
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set location [$inst getLocation]
  set root [clock_root [input_net $inst CLK]]
  lappend flops [list $root [lindex $location 0] [lindex $location 1] $inst]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan_stitch: $total scan flops for $chain_count chains"
}

# Serpentine order
# Flops of one clock tree are taken in horizontal bands, west to east and back,
# and the trees follow one another, so each chain crosses trees at most at
# the cuts between them.
set band [expr {round(10.8 * $dbu)}]
set keyed {}
foreach flop $flops {
  lassign $flop root x y inst
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $root $row $along $inst]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -index 0 $keyed]

# Chains
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]

  # Chain input, after any port buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      set net [net_for $block [$buffer findITerm Y] "scan_in_buffered_$chain"]
    }
  }

  set previous_root ""
  set previous_inst NULL
  for {set index $first} {$index <= $last} {incr index} {
    lassign [lindex $keyed $index] root row along inst
    if {$previous_root ne "" && $root ne $previous_root} {
      # Crossing between clock trees: a latch open while the launching clock
      # is low holds the bit through the capturing edge.
      set location [$previous_inst getLocation]
      set latch [make_cell $block $lockup_master "scan_lockup_${chain}_$lockups" \
        [lindex $location 0] [lindex $location 1]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [input_net $previous_inst CLK]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      puts $report "chain $chain lockup [$latch getName] $previous_root -> $root"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [net_for $block [$inst findITerm QN] "scan_q_[$inst getId]"]
    puts $report "chain $chain [expr {$index - $first}] $root [$inst getName]"
    set previous_root $root
    set previous_inst $inst
  }

  # Chain output, in place of the tie that drove the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink $port
  set port_net [$port getNet]
  while {$port_net ne "NULL"} {
    set driver [driver_of $port_net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set port_net [$sink getNet]
  }
  set tie NULL
  if {$port_net ne "NULL"} {
    set driver [driver_of $port_net]
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
    }
  }
  $sink disconnect
  $sink connect $net
  if {$tie ne "NULL" && [llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $port_net
  }
}
close $report
puts "scan_stitch: $total flops in $chain_count chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}], $lockups lockup latches"

# Scan enable tree
# Sinks are grouped in square bins, split to at most a given count, each group
# behind one buffer at its centre, level by level, so that shift and the
# clock gates' test enable see a short, even tree.
proc buffer_level {block net sinks bin limit master prefix} {
  set bins [dict create]
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $sink]
  }
  set groups {}
  dict for {key members} $bins {
    set members [lsort -integer -index 0 $members]
    set parts [expr {([llength $members] + $limit - 1) / $limit}]
    set size [expr {([llength $members] + $parts - 1) / $parts}]
    for {set start 0} {$start < [llength $members]} {incr start $size} {
      lappend groups [lmap member [lrange $members $start [expr {$start + $size - 1}]] {lindex $member 1}]
    }
  }
  set inputs {}
  set count 0
  foreach members $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_$count"]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${prefix}_${count}_net"]
    [$buffer findITerm Y] connect $output
    foreach sink $members {
      $sink disconnect
      $sink connect $output
    }
    [$buffer findITerm A] connect $net
    lappend inputs [$buffer findITerm A]
    incr count
  }
  return $inputs
}

# Buffers that placement put on scan_en are taken out first, so that the tree
# is built once over all of its pins.
set scan_en_net [[$block findBTerm scan_en] getNet]
$scan_en_net setDoNotTouch 0
set sinks {}
set stale {}
set pending [list $scan_en_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend stale $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach sink $sinks {
  $sink disconnect
}
foreach inst $stale {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach sink $sinks {
  $sink connect $scan_en_net
}

set leaves [buffer_level $block $scan_en_net $sinks [expr {round(10.8 * $dbu)}] 32 \
  [$db findMaster BUFx4_ASAP7_75t_L] scan_en_leaf]
set trunks [buffer_level $block $scan_en_net $leaves [expr {round(43.2 * $dbu)}] 16 \
  [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_trunk]

# Two more levels bring the port down to one load, because the port's own
# driver could not hold the slew limit over the whole die.
set roots [buffer_level $block $scan_en_net $trunks [expr {round(86.4 * $dbu)}] 8 \
  [$db findMaster BUFx16f_ASAP7_75t_L] scan_en_root]
set top [buffer_level $block $scan_en_net $roots [expr {round(1000.0 * $dbu)}] 16 \
  [$db findMaster BUFx16f_ASAP7_75t_L] scan_en_top]

# Later repairs would rebuild the tree with inverters, which the scan checks
# cannot follow, so its buffers and nets are kept as built.
foreach input [concat $top $roots $trunks $leaves] {
  set buffer [$input getInst]
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
$scan_en_net setDoNotTouch 1

puts "scan_stitch: scan_en drives [llength $top] top, [llength $roots] root, [llength $trunks] trunk and [llength $leaves] leaf buffers over [llength $sinks] pins, [llength $stale] placement buffers removed"


# The lockup latches and scan_en buffers added here join the supply nets
# now, so that the placed database passes its supply check.
global_connect
