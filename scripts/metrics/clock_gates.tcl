# ==============================================================================
# clock_gates.tcl
# Register clock gates and gated registers by clock
# ==============================================================================

# The skew and hold metrics take a register behind a clock gate as a sink
# of the gate's clock, timed at its own clock pin, and leave the gate's
# clock pin out. This metric counts the gates and checks that the timer
# sees them that way.

source [file join [file dirname [info script]] common.tcl]
set check gates

set layout [need_file $check METRICS_DEF]
set sdc    [need_file $check METRICS_SDC]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Clocks alone are read, so one corner will do.
foreach lib [corner_libs $check TT] {
  read_liberty $lib
}
read_layout $check $layout

set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Register sinks
# ------------------------------------------------------------------------------

set gate_pins_in_sinks {}
# Names are compared without their escapes, which the timer and the
# database write differently.
proc plain {name} {
  return [string map {\\ {}} $name]
}

foreach pin [all_registers -clock_pins] {
  set name [plain [get_full_name $pin]]
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gate_pins_in_sinks $name
  }
  set clocks [get_property $pin clocks]
  set sink_clocks($name) [lmap clock $clocks {get_name $clock}]
  if {[llength $clocks] == 1 && ![get_property $cell is_macro]} {
    incr registers_on([get_name [lindex $clocks 0]])
  }
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

# Registers on a gate's output through repeaters. The walk stops at a pin
# where a clock is defined, so the half_clk gate, whose buffer carries the
# generated clock, is not counted.
proc gate_registers {gate stops} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] || [dict exists $stops [plain [$inst getName]/$pin]]} {
        continue
      }
      if {$pin eq "CLK" && [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
        lappend registers $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && ![dict exists $stops [plain [$inst getName]/Y]]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $registers
}

proc unit_of {name} {
  return [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
}

set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [plain [get_full_name $source]] 1
  }
}

set gate_count 0
set gated_total 0
set unclocked {}
set mismatched {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set registers [gate_registers $inst $clock_sources]
  if {[llength $registers] == 0} {
    continue
  }
  incr gate_count
  set gate_clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  set units [dict create]
  foreach register $registers {
    set name [plain [$register getName]/CLK]
    incr gated_total
    dict incr units [unit_of [$register getName]]
    incr unit_registers([unit_of [$register getName]])
    if {![info exists sink_clocks($name)] || [llength $sink_clocks($name)] != 1} {
      lappend unclocked $name
      continue
    }
    set clock $sink_clocks($name)
    incr gated_on($clock)
    if {$clock ni $gate_clocks} {
      lappend mismatched "[$inst getName] on [expr {[llength $gate_clocks] ? [join $gate_clocks +] : "no clock"}] drives $name on $clock"
    }
  }
  set gate_clock [expr {[llength $gate_clocks] == 1 ? $gate_clocks : "other"}]
  incr gates_on($gate_clock)
  incr unit_gates([lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0])
}
if {$gate_count == 0} {
  abort $check "no register clock gate in $layout"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

puts "register clock gates of $layout"
puts "constraints: $sdc"
puts ""
puts [format "%-18s %7s %9s %9s %7s" clock gates gated registers share]
foreach clock [lsort [array names registers_on]] {
  set gated [expr {[info exists gated_on($clock)] ? $gated_on($clock) : 0}]
  puts [format "%-18s %7d %9d %9d %6.1f%%" $clock [expr {[info exists gates_on($clock)] ? $gates_on($clock) : 0}] \
    $gated $registers_on($clock) [expr {100.0 * $gated / $registers_on($clock)}]]
}
if {[info exists gates_on(other)]} {
  puts [format "%-18s %7d" "no single clock" $gates_on(other)]
}
puts ""
puts [format "%-18s %7s %9s" unit gates gated]
foreach unit [lsort [array names unit_registers]] {
  puts [format "%-18s %7d %9d" $unit [expr {[info exists unit_gates($unit)] ? $unit_gates($unit) : 0}] \
    $unit_registers($unit)]
}
puts ""

judge $check [expr {[llength $gate_pins_in_sinks] == 0}] \
  [expr {[llength $gate_pins_in_sinks] ? "[llength $gate_pins_in_sinks] gate clock pins among the register sinks, first [lindex $gate_pins_in_sinks 0]"
         : "no gate clock pin among the register sinks"}]
judge $check [expr {[llength $unclocked] == 0}] \
  [expr {[llength $unclocked] ? "[llength $unclocked] gated registers without a single clock, first [lindex $unclocked 0]"
         : "$gated_total gated registers, each a register sink of one clock"}]
judge $check [expr {[llength $mismatched] == 0}] \
  [expr {[llength $mismatched] ? "[llength $mismatched] gated registers off their gate's clock, first [lindex $mismatched 0]"
         : "every gate on the clock of its registers"}]

finish $check "$gate_count gates over $gated_total registers"
