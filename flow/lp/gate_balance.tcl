# ==============================================================================
# gate_balance.tcl
# Gated against free register arrivals, early side padded
# ==============================================================================

# The tree builder balances gated and free branches only coarsely. Each
# clock's register arrivals are measured here at the slow corner, gated and
# free apart, and registers more than spread_limit ps ahead of the latest
# are padded on their leaf net, a group of early pins at a time. The step
# stops if the spread is still over the limit after the last round.

set spread_limit 60
set pad_guard    6
set pad_cell     BUFx2_ASAP7_75t_SL
set pad_rounds   6
set balance_clocks {core_clk half_clk}

proc clock_leaf_driver {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $driver
  }
  return ""
}

# {pin arrival gated leaf} of each register clock pin of a clock, without
# macros, clock gates and latches
proc register_arrivals {clock} {
  set entries {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match ICG* $ref]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "gate_balance: no clock arrival at [get_full_name $pin]"
    }
    set driver [clock_leaf_driver $pin]
    set gated [expr {$driver ne "" && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]}]
    lappend entries [list $pin $arrival $gated [get_full_name [get_nets -of_objects $pin]]]
  }
  return $entries
}

proc arrival_summary {clock entries} {
  set all [lsort -real [lmap entry $entries {lindex $entry 1}]]
  foreach kind {0 1} {
    set values [lmap entry $entries {expr {[lindex $entry 2] == $kind ? [lindex $entry 1] : [continue]}}]
    set count($kind) [llength $values]
    set mean($kind) [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
  }
  puts [format "gate_balance: %-8s %6d free mean %6.1f ps, %6d gated mean %6.1f ps, spread %6.1f to %6.1f (%5.1f ps)" \
    $clock $count(0) $mean(0) $count(1) $mean(1) [lindex $all 0] [lindex $all end] \
    [expr {[lindex $all end] - [lindex $all 0]}]]
  return [expr {[lindex $all end] - [lindex $all 0]}]
}

estimate_parasitics -placement
set padded 0
foreach clock $balance_clocks {
  set entries [register_arrivals $clock]
  if {[llength $entries] == 0} {
    error "gate_balance: no registers on $clock"
  }
  set spread [arrival_summary $clock $entries]
  for {set round 0} {$round < $pad_rounds && $spread > $spread_limit} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set bound [expr {$latest - $spread_limit + $pad_guard}]
    set early [dict create]
    foreach entry $entries {
      lassign $entry pin arrival gated leaf
      if {$arrival < $bound} {
        dict lappend early $leaf $pin
      }
    }
    dict for {leaf pins} $early {
      insert_buffer -buffer_cell $pad_cell -load_pins $pins \
        -buffer_name gate_balance_pad -net_name gate_balance_pad
      incr padded
    }
    estimate_parasitics -placement
    set entries [register_arrivals $clock]
    set spread [arrival_summary $clock $entries]
  }
  if {$spread > $spread_limit} {
    error "gate_balance: $clock registers spread [format %.1f $spread] ps after $pad_rounds rounds, over $spread_limit ps"
  }
}
detailed_placement
estimate_parasitics -placement
puts "gate_balance: $padded leaf pads added"
