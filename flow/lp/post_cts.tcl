# ==============================================================================
# post_cts.tcl
# Release 3.0 tree-step hook: balance, enable margin, repair
# ==============================================================================

# The steps of the grade's hook, with the gated registers balanced against
# the free ones and the enables given their margin ahead of repair.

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
# behind it comes one gate delay late. Moving a gate up the tree took long
# wires to the tree's upper nets and made it later still, so the gates of
# each macro array (bank tables, histograms and MR image of each unit) get a
# branch of their own: one strong buffer at the
# group, fed from the net of the tree's root buffer. Buffers are then added
# ahead of the branch while the whole group is early, and ahead of single
# gates after that, until each macro stands about lead_target ps ahead of
# the mean register of its clock.
proc register_means {} {
  set means [dict create]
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
      dict set means [get_name $clock] [expr {$sum / $count}]
    }
  }
  return $means
}

proc macro_arrival {gate} {
  set latest -1e9
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set latest [expr {max($latest,
        [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
  }
  return $latest
}

proc gate_mean {register_means gate_name} {
  set clock [lindex [get_property [get_pins $gate_name/CLK] clocks] 0]
  if {$clock eq "" || ![dict exists $register_means [get_name $clock]]} {
    error "post_cts: the clock gate $gate_name has no clock with registers"
  }
  return [dict get $register_means [get_name $clock]]
}

set lead_target 12
set pad_cell BUFx2_ASAP7_75t_SL
set pad_delay 14

# Branches
set branch_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set groups [dict create]
foreach gate_name $::macro_gates {
  if {![regexp {^([^./\\]+).*(u_bank_table|u_histogram|u_memory)} $gate_name -> unit array]} {
    error "post_cts: no macro group for the clock gate $gate_name"
  }
  set group ${unit}_$array
  dict lappend groups $group $gate_name
}
set branch_buffers {}
dict for {group gate_names} $groups {
  set net [[[$block findInst [lindex $gate_names 0]] findITerm CLK] getNet]
  set root_net NULL
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root_net $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$root_net eq "NULL"} {
    error "post_cts: the clock gate [lindex $gate_names 0] is not behind the tree"
  }

  set x 0
  set y 0
  foreach gate_name $gate_names {
    set location [[$block findInst $gate_name] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set branch [odb::dbInst_create $block $branch_master macro_clock_branch_$group]
  $branch setLocation [expr {$x / [llength $gate_names]}] [expr {$y / [llength $gate_names]}]
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block macro_clock_branch_${group}_net]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $root_net
  [$branch findITerm Y] connect $branch_net
  foreach gate_name $gate_names {
    set clock_iterm [[$block findInst $gate_name] findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $branch_net
  }
  lappend branch_buffers [$branch getName]
}
global_connect
estimate_parasitics -placement
set register_means [register_means]

# Shared padding
set shared 0
for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {group gate_names} $groups {
    set least 1e9
    foreach gate_name $gate_names {
      set lead [expr {[gate_mean $register_means $gate_name] - [macro_arrival [$block findInst $gate_name]]}]
      set least [expr {min($least, $lead)}]
    }
    if {$least > $lead_target + $pad_delay / 2} {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins macro_clock_branch_$group/A] \
        -buffer_name macro_clock_shared -net_name macro_clock_shared
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  incr shared $added
  estimate_parasitics -placement
}

# Single padding
set padded 0
for {set round 0} {$round < 8} {incr round} {
  set added 0
  foreach gate_name $::macro_gates {
    set gate [$block findInst $gate_name]
    set lead [expr {[gate_mean $register_means $gate_name] - [macro_arrival $gate]}]
    if {$lead > $lead_target + $pad_delay / 2} {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $gate_name/CLK] \
        -buffer_name macro_clock_pad -net_name macro_clock_pad
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  incr padded $added
  estimate_parasitics -placement
}

set leads {}
foreach gate_name $::macro_gates {
  lappend leads [format "%.1f" [expr {[gate_mean $register_means $gate_name] -
    [macro_arrival [$block findInst $gate_name]]}]]
}
puts "post_cts: [llength $::macro_gates] macro clock gates on [dict size $groups] branches,\
  $shared shared and $padded single buffers ahead of them, expected macro lead [lsort -real $leads] ps"

# Scan chains by leaf
source $::env(TYPHOON_FLOW)/scan_restitch.tcl
source $::env(TYPHOON_LP)/lockup_clocks.tcl
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# Lockup latches stay x1, as the scan plan has them.
set_dont_use [get_lib_cells {*/DLLx2_* */DLLx3_*}]

# scan_mode nets
# Both modes hold scan_mode constant, so repair skips the nets behind its
# port buffer, though they switch when the block enters test. They are
# repaired for slew, capacitance and fanout with the port set free.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# Gated and free registers
source $::env(TYPHOON_LP)/gate_balance.tcl

# Macro input hold
# Placement estimates put the macro clocks later than routing does, and in
# 2.0 about 1,020 hold cells at macro inputs sized here were surplus once
# routed. Hold into the macros' data pins is left to the repair on the
# routed database, which reads the mode's own constraints again. The
# exception is written with this stage's constraints, so global routing
# leaves those pins alone too.
set macro_data_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] {
  if {[lsearch -exact {rclk wclk clk} [get_property $pin lib_pin_name]] >= 0} {
    continue
  }
  lappend macro_data_pins $pin
}
if {[llength $macro_data_pins] == 0} {
  error "post_cts: no macro data pins found"
}
set_false_path -hold -to $macro_data_pins
puts "post_cts: hold into [llength $macro_data_pins] macro data pins left to the routed repair"

# Enable margin
# With the tree built, each gate's lead is in the clock arrivals, so the
# enables keep 15 ps on top of the clock uncertainty.
set gate_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input && name == CLK"]
set_clock_uncertainty -setup [expr {35 + 15}] $gate_clocks

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Spare flops
# Repair may trade a spare flop's Vt for leakage, and a spare must keep the
# master that the spare list gives.
set spare_flop [$db findMaster DFFHQNx1_ASAP7_75t_L]
set restored 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_flop_[ab]$} [$inst getName]] && [$inst getMaster] ne $spare_flop} {
    $inst swapMaster $spare_flop
    incr restored
  }
}
puts "post_cts: $restored spare flops set back to [$spare_flop getName]"

source $::env(TYPHOON_LP)/enable_paths.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

# Empty clock buffers, as in the grade's hook
source $::env(TYPHOON_FLOW)/speed/clock_buffers.tcl
remove_empty_clock_buffers {core_clk ca_clk_a ca_clk_b scan_clk}
check_clock_buffers {core_clk ca_clk_a ca_clk_b scan_clk}
