# ==============================================================================
# macro_balance.tcl
# Macro clock pins against their register mean after global routing
# ==============================================================================

# The tree step sets each macro about 12 ps ahead of the mean register of
# its clock on placement estimates, and a detour of the gate-to-pin net
# found at routing can leave it further ahead. Here each macro clock pin is
# timed on global-route estimates at the slow corner; a pin more than
# lead_limit ahead gets pad buffers ahead of its clock gate until it is
# within lead_target. A pin behind the mean costs skew only and is reported;
# one more than late_limit behind
# stops the step with its name.


set ::lead_limit  16
set ::lead_target 12
set ::late_limit  25
set pad_cell    BUFx2_ASAP7_75t_SL
set pad_rounds  4
set ::macro_clock_pins {fakeregfile_64x64 {rclk wclk} fakeram_256x64 {clk}}

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set time [pin_arrival $pin]
    if {[string is double -strict $time]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    error "macro_balance: no registers on [get_name $clock]"
  }
  return [expr {$sum / $count}]
}

# {pin gate lead} of every macro clock pin
proc macro_leads {} {
  set leads {}
  set means [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::macro_clock_pins $master]} {
      continue
    }
    foreach name [dict get $::macro_clock_pins $master] {
      set pin [get_pins [$inst getName]/$name]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        error "macro_balance: [get_full_name $pin] has [llength $clocks] clocks"
      }
      set clock [lindex $clocks 0]
      if {![dict exists $means [get_name $clock]]} {
        dict set means [get_name $clock] [clock_register_mean $clock]
      }
      set driver [[[$inst findITerm $name] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "macro_balance: [get_full_name $pin] is not driven by a clock gate"
      }
      lappend leads [list $pin [[$driver getInst] getName] \
        [expr {[dict get $means [get_name $clock]] - [pin_arrival $pin]}]]
    }
  }
  if {[llength $leads] == 0} {
    error "macro_balance: no macro clock pin found"
  }
  return $leads
}

estimate_parasitics -global_routing
set padded 0
for {set round 0} {$round < $pad_rounds} {incr round} {
  set early [dict create]
  foreach entry [macro_leads] {
    lassign $entry pin gate lead
    if {$lead < -$::late_limit} {
      error "macro_balance: [get_full_name $pin] stands [format %.1f [expr {-$lead}]] ps behind its register mean"
    }
    if {$lead > $::lead_limit || ($round > 0 && $lead > $::lead_target)} {
      dict set early $gate 1
    }
  }
  if {[dict size $early] == 0} {
    break
  }
  global_route -start_incremental
  foreach gate [dict keys $early] {
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $gate/CLK] \
      -buffer_name macro_clock_late_pad -net_name macro_clock_late_pad
    incr padded
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set leads [lsort -real -index 2 [macro_leads]]
set worst [lindex $leads end]
puts [format "macro_balance: %d macro clock pins, %d pads, lead %.1f to %.1f ps (largest at %s)" \
  [llength $leads] $padded [lindex $leads 0 2] [lindex $worst 2] [get_full_name [lindex $worst 0]]]
if {[lindex $worst 2] > $::lead_limit} {
  error "macro_balance: [get_full_name [lindex $worst 0]] still stands [format %.1f [lindex $worst 2]] ps ahead"
}
