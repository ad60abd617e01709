# ==============================================================================
# gate_clones.tcl
# Register clock gates split by place
# ==============================================================================

# Synthesis gives one gate to each enable, wherever its registers stand.
# Each gate whose registers exceed one gate's load or lie far apart is
# split here by recursive bisection of its registers' places. The first part
# stays on the gate and every other part gets a copy with the same clock,
# enable and test enable, placed at its registers' centre. No part goes
# below gate_least registers, so a set that cannot be halved stays whole.

set block [ord::get_db_block]
set db [ord::get_db]
set ::gate_dbu [$block getDbUnitsPerMicron]

# Limits, registers and um
set ::gate_most   24
set ::gate_least  8
set ::gate_span   24.0

# Masters by register count, from the clock slew limit at each size
set ::gate_sizes {10 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 24 ICGx5_ASAP7_75t_L}

proc gate_master {count} {
  foreach {most name} $::gate_sizes {
    if {$count <= $most} {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "gate_clones: no master $name"
      }
      return $master
    }
  }
  error "gate_clones: no gate size for $count registers"
}

# A register gate drives flops alone; the RTL's own gates drive macros and
# the half_clk buffer.
proc register_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

proc sink_place {iterm} {
  return [[$iterm getInst] getLocation]
}

proc span_of {sinks} {
  set xs [lmap sink $sinks {lindex [sink_place $sink] 0}]
  set ys [lmap sink $sinks {lindex [sink_place $sink] 1}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_sinks {sinks} {
  set count [llength $sinks]
  lassign [span_of $sinks] width height
  set wide [expr {($width + $height) > $::gate_span * $::gate_dbu}]
  if {($count <= $::gate_most && !$wide) || $count < 2 * $::gate_least} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -command [list compare_place $axis] $sinks]
  set half [expr {$count / 2}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]]] \
                 [split_sinks [lrange $ordered $half end]]]
}

proc compare_place {axis a b} {
  set pa [lindex [sink_place $a] $axis]
  set pb [lindex [sink_place $b] $axis]
  if {$pa != $pb} {
    return [expr {$pa < $pb ? -1 : 1}]
  }
  return [string compare [[$a getInst] getName] [[$b getInst] getName]]
}

proc centre_of {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [sink_place $sink] sx sy
    incr x $sx
    incr y $sy
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[register_gate $inst]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "gate_clones: no register clock gate found"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set copies 0
set small {}
set registers 0
foreach gate $gates {
  set out_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  incr registers [llength $sinks]
  if {[llength $sinks] < $::gate_least} {
    lappend small "[$gate getName] ([llength $sinks])"
  }
  set parts [split_sinks $sinks]

  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      $gate swapMaster [gate_master [llength $part]]
      $gate setLocation {*}[centre_of $part]
      $gate setPlacementStatus PLACED
      incr index
      continue
    }
    set name "[$gate getName]_part$index"
    set copy [odb::dbInst_create $block [gate_master [llength $part]] $name]
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    foreach {pin net_in} [list CLK $clock_net ENA $enable_net SE $test_net] {
      set held [$net_in isDoNotTouch]
      $net_in setDoNotTouch 0
      [$copy findITerm $pin] connect $net_in
      $net_in setDoNotTouch $held
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation {*}[centre_of $part]
    $copy setPlacementStatus PLACED
    incr copies
    incr index
  }
}
global_connect

if {[llength $small]} {
  error "gate_clones: gates with fewer than $::gate_least registers: [join $small {, }]"
}
puts "gate_clones: [llength $gates] register clock gates over $registers registers, $copies copies made"
