# ==============================================================================
# pre_cts.tcl
# Clock wire model and sinks held off the tree
# ==============================================================================

# Clock wires are routed on M4 and above, so the tree is sized for M5 rather
# than the platform's mixed estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc find_instance {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "pre_cts: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# Each entry is {instance pin driver_instance driver_pin}; post_cts.tcl joins
# the pin to whatever net the driver pin carries once the tree is built.
set ::held_clock_pins {}

# Macro clock pins
# The tree builder puts macros behind their clock gates on a tree of their
# own, which clocks them well ahead of the registers. Each macro clock pin is
# taken off its gate here and put back after the tree, so the gate is balanced
# as a register sink and the macro follows it by one gate delay.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend ::held_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$driver getInst] getName] [[$driver getMTerm] getName]]
    $iterm disconnect
  }
}
set macro_pins [llength $::held_clock_pins]
if {$macro_pins == 0} {
  error "pre_cts: no macro clock pin behind a clock gate"
}

# Macro clock gates
# An ICGx1 gives a slew of about 590 ps into a macro clock pin and its wire,
# so each gate that drives a macro is raised to an SLVT ICGx4, the flavour of
# the tree's buffers.
set ::macro_gates {}
foreach entry $::held_clock_pins {
  set gate [$block findInst [lindex $entry 2]]
  if {[lsearch -exact $::macro_gates [$gate getName]] >= 0} {
    continue
  }
  lappend ::macro_gates [$gate getName]
  set stronger ICGx4_ASAP7_75t_SL
  set master [[ord::get_db] findMaster $stronger]
  if {$master eq "NULL"} {
    error "pre_cts: no $stronger for [$gate getName]"
  }
  $gate swapMaster $master
}

# half_clk source
# half_clk comes from a cell clocked by core_clk (a divider register or a
# clock gate), so its sinks see that cell's clock arrival on top of their
# own tree. The cell is taken off the core_clk tree and clocked from the
# root, next to the core_clk mux.
set half_buffer [find_instance $block {^u_clock_reset[./]u_half_buffer$}]
set core_mux [find_instance $block {^u_clock_reset[./]u_core_mux[./]u_mux$}]
set net [[$half_buffer findITerm A] getNet]
for {set depth 0} {$depth < 8} {incr depth} {
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    error "pre_cts: the half_clk buffer input has no driver"
  }
  set inst [$driver getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    break
  }
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    error "pre_cts: [$inst getName] lies between the half_clk source and its buffer"
  }
  set net [[$inst findITerm A] getNet]
}
if {$clock_pin eq "NULL"} {
  error "pre_cts: no clocked cell found behind the half_clk buffer"
}
lappend ::held_clock_pins [list [$inst getName] CLK [$core_mux getName] Y]
$clock_pin disconnect

# half_clk path cells
# The source's clock-to-output, the half_clk buffer and the clock muxes all
# count into half_clk latency, so they are made SLVT and the source x4.
regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {x4_ASAP7_75t_SL} faster
set master [[ord::get_db] findMaster $faster]
if {$master eq "NULL"} {
  error "pre_cts: no $faster for the half_clk source"
}
$inst swapMaster $master
foreach cell [concat $half_buffer [lmap pattern {core half ca_a ca_b} {
    find_instance $block "^u_clock_reset\[./\]u_${pattern}_mux\[./\]u_mux$"}]] {
  regsub {_ASAP7_75t_[A-Z]+$} [[$cell getMaster] getName] {_ASAP7_75t_SL} faster
  $cell swapMaster [[ord::get_db] findMaster $faster]
}

puts "pre_cts: $macro_pins macro clock pins and the half_clk source [$inst getName] held off the tree"
