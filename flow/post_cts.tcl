# ==============================================================================
# post_cts.tcl
# Held sinks back on the tree, timing repair
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Held clock pins
foreach entry $::held_clock_pins {
  lassign $entry inst_name pin_name driver_name driver_pin
  set inst [$block findInst $inst_name]
  set driver [$block findInst $driver_name]
  if {$inst eq "NULL" || $driver eq "NULL"} {
    error "post_cts: $inst_name or $driver_name is gone after the tree"
  }
  set net [[$driver findITerm $driver_pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${driver_name}_$driver_pin"]
    [$driver findITerm $driver_pin] connect $net
  }
  [$inst findITerm $pin_name] connect $net
}
puts "post_cts: [llength $::held_clock_pins] clock pins joined to their drivers again"

# half_clk source output
# The nets from the half_clk source to its buffer carry half_clk, and repair
# leaves clock nets alone. Their other loads are moved behind a buffer so
# that hold can be padded there, and weak inverters on the way are raised
# to x2.
set half_buffer ""
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset[./]u_half_buffer$} [$inst getName]]} {
    set half_buffer $inst
  }
}
set stage [$half_buffer findITerm A]
set moved 0
while {1} {
  set net [$stage getNet]
  set driver [net_driver $net]
  set side_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $stage} {
      lappend side_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $side_loads]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $side_loads \
      -buffer_name half_source_data -net_name half_source_data
    incr moved [llength $side_loads]
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master_name]} {
    break
  }
  if {[regexp {^INV(xp[0-9]+|x1)_(.*)$} $master_name -> size flavour]} {
    $inst swapMaster [$db findMaster INVx2_$flavour]
  }
  set stage [$inst findITerm A]
}
puts "post_cts: $moved data loads of the half_clk source moved behind buffers"

# Port buffers
# Every port that switches needs a buffer of its own. Placement repair took
# some away, and the scan stitch joins a chain end to a net that also feeds
# logic, so each port without one gets a buffer here. All port buffers are
# then kept through later repair.
set port_master [$db findMaster BUFx4_ASAP7_75t_L]
set added 0
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  set buffers {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$port getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } else {
        incr others
      }
    } elseif {[$port getIoType] eq "OUTPUT" && [$iterm isInputSignal]} {
      incr others
    }
  }
  if {$others == 0 && [llength $buffers]} {
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
    }
    incr kept [llength $buffers]
    continue
  }
  regsub -all {[^A-Za-z0-9_]} [$port getName] _ stem
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$stem"]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {[$port getIoType] eq "INPUT"} {
    # An input port keeps its net, which then feeds the buffer alone; the
    # loads move to the buffer's output, so that the written netlist joins
    # port and buffer with no assign.
    set side [odb::dbNet_create $block "port_buffer_${stem}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $side
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $side
  } else {
    if {[$block findNet [$port getName]] eq "NULL"} {
      set side [odb::dbNet_create $block [$port getName]]
    } else {
      set side [odb::dbNet_create $block "port_buffer_${stem}_net"]
    }
    $port disconnect
    $port connect $side
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $side
  }
  $buffer setDoNotTouch 1
  incr added
}
global_connect
puts "post_cts: $added port buffers added, $kept kept"

# Scan clock branches
# In scan shift every mux passes scan_clk, and the half_clk and CA trees,
# which are shorter from their mux than the core_clk tree (half_clk by the
# path through its source, the CA trees by design), would clock their
# registers early. The scan_clk input of each of those muxes gets a buffer
# chain that makes up the difference, so that shift paths between the trees
# need no hold padding. scan_clk is made a clock for this measurement alone.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mux_pin {block name pin} {
  foreach inst [$block getInsts] {
    if {[regexp "^u_clock_reset\[./\]u_${name}_mux\[./\]u_mux\$" [$inst getName]]} {
      return [get_pins [$inst getName]/$pin]
    }
  }
  error "post_cts: no clock mux $name"
}

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set time [arrival $pin]
    if {[string is double -strict $time]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

unset_case_analysis [get_ports scan_clk]
create_clock -name scan_branch -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set depth(core) [expr {[mean_register_arrival core_clk] - [arrival [mux_pin $block core A1]]}]
set shift_target [expr {[arrival [mux_pin $block core B1]] + $depth(core)}]
set buffer_cell [get_lib_cells */BUFx2_ASAP7_75t_L]
set buffer_delay 18
foreach {name clock} {half half_clk ca_a ca_clk_a ca_b ca_clk_b} {
  set depth($name) [expr {[mean_register_arrival $clock] - [arrival [mux_pin $block $name A1]]}]
  set added 0
  while {$added < 16} {
    set shortfall [expr {$shift_target - [arrival [mux_pin $block $name B1]] - $depth($name)}]
    if {$shortfall < $buffer_delay / 2} {
      break
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [mux_pin $block $name B1] \
      -buffer_name scan_branch_$name -net_name scan_branch_$name
    estimate_parasitics -placement
    incr added
  }
  puts [format "post_cts: %d buffers ahead of the %s mux's scan_clk input, %.1f ps short of core_clk" \
    $added $name $shortfall]
}
delete_clock [get_clocks scan_branch]

# Constraints with the built tree
# Port delays are set against the mean register arrival, which exists only
# now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TYPHOON_SDC_FILE)
estimate_parasitics -placement

# Macro clock gates
# The tree balances each gate's clock pin with the registers, so the macro
# behind it is one gate delay late. Each gate's clock pin is moved up the
# tree to the net whose arrival best puts the macro 5 ps ahead of the mean
# register of its clock, and never more than 15 ps ahead.
set register_means [dict create]
foreach clock [all_clocks] {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set time [arrival $pin]
    if {[string is double -strict $time]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count} {
    dict set register_means [get_name $clock] [expr {$sum / $count}]
  }
}

set raised 0
set leads {}
foreach gate_name $::macro_gates {
  set gate [$block findInst $gate_name]
  set clock_iterm [$gate findITerm CLK]
  set clock_pin [get_pins $gate_name/CLK]
  set clock [lindex [get_property $clock_pin clocks] 0]
  if {$clock eq "" || ![dict exists $register_means [get_name $clock]]} {
    error "post_cts: the clock gate $gate_name has no clock with registers"
  }
  set mean [dict get $register_means [get_name $clock]]
  set macro_arrival -1e9
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set macro_arrival [expr {max($macro_arrival,
        [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
  }
  set gate_delay [expr {$macro_arrival - [arrival $clock_pin]}]
  set wanted [expr {$mean - 5 - $gate_delay}]

  set best [$clock_iterm getNet]
  set best_arrival [arrival $clock_pin]
  set net $best
  for {set level 0} {$level < 4} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set time [arrival [get_pins [[$driver getInst] getName]/A]]
    if {$time < $wanted - 10} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {abs($time - $wanted) < abs($best_arrival - $wanted)} {
      set best $net
      set best_arrival $time
    }
  }
  if {$best ne [$clock_iterm getNet]} {
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr raised
  }
  lappend leads [format "%.1f" [expr {$mean - $best_arrival - $gate_delay}]]
}
puts "post_cts: $raised of [llength $::macro_gates] macro clock gates moved up the tree,\
  expected macro lead [lsort -real $leads] ps"
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# Repair
# Lockup latches stay x1, as the scan plan has them.
set_dont_use [get_lib_cells {*/DLLx2_* */DLLx3_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
