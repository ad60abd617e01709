# ==============================================================================
# lockup_clocks.tcl
# Lockup latches taken off register clock gates
# ==============================================================================

# The stitch clocks each lockup latch from the leaf of the flop before it,
# which in 3.0 can be a register gate's output. A lockup latch is never
# gated, so it moves to the net that clocks the gate.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "lockup_clocks: [$inst getName] has no clock"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set gate_clock [[$driver findITerm CLK] getNet]
      $clock_pin disconnect
      $clock_pin connect $gate_clock
      incr moved
    }
  }
}
puts "lockup_clocks: $moved lockup latches moved from gate outputs to the gates' clocks"
