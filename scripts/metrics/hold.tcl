# ==============================================================================
# hold.tcl
# Hold-repair buffer area by cause
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set check hold

set layout [need_file $check METRICS_DEF]
set sdc    [need_file $check METRICS_SDC]

# Hold repair names its cells after the step; only buffers and delay cells
# count, so a register that merely has "hold" in its name is left alone.
set name_pattern   [optional_env METRICS_HOLD_NAMES {(^|[./])hold[0-9_]}]
set buffer_masters {^(BUFx|HB[0-9]|CKBUF)}
set area_limit     10.0

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Timing serves only to find each register's clock, so one corner will do.
foreach lib [corner_libs $check TT] {
  read_liberty $lib
}
read_layout $check $layout

set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Hold cells and standard-cell area
# ------------------------------------------------------------------------------

set cell_area 0.0
set hold_cells {}
set named_other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  set size [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
  set cell_area [expr {$cell_area + $size}]
  if {![regexp -nocase $name_pattern [$inst getName]]} {
    continue
  }
  if {[regexp $buffer_masters [$master getName]]} {
    lappend hold_cells [list $inst $size]
  } else {
    incr named_other
  }
}
if {$cell_area == 0} {
  abort $check "$layout has no standard cells"
}
if {[llength $hold_cells] == 0} {
  abort $check "no buffer or delay cell named after hold repair ($name_pattern) in $layout"
}

# ------------------------------------------------------------------------------
# Cause of each cell
# ------------------------------------------------------------------------------

# Register clocks, by database instance name
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -clock $clock] {
    set domain([[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]) [get_name $clock]
  }
}

proc is_buffer {inst} {
  global buffer_masters
  return [regexp $buffer_masters [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Where the cell's signal comes from, back through buffers: a port name, a
# driving instance, or nothing
proc signal_source {inst} {
  set net [pin_net $inst A]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [list port [[lindex $ports 0] getName]] : {}}]
    }
    set source [$driver getInst]
    if {![is_buffer $source]} {
      return [list inst $source]
    }
    set net [pin_net $source A]
  }
  return {}
}

# Instance and pin pairs that the cell's signal reaches at registers, macros
# and other sequential cells, forward through combinational logic. The walk
# stops at a cone of more than 400 pins, and the caller then asks the timer.
proc signal_loads {inst} {
  set loads {}
  set nets [list [pin_net $inst Y]]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [is_sequential $master]} {
        lappend loads [list $load [[$iterm getMTerm] getName]]
        if {[llength $loads] > 400} {
          return overflow
        }
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $loads
}

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# Where a cell feeds logic rather than a register, the shortest timed path
# through it names the endpoint that it was put in for.
proc cause_through_logic {output} {
  global macro_masters
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    set ::other_group untimed
    return other
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_cell [get_cells -quiet -of_objects $end]
  if {[llength $end_cell]} {
    set master [get_property $end_cell ref_name]
    if {[lsearch -exact $macro_masters $master] >= 0} {
      return macro
    }
    if {[regexp {^SDF} $master] && [get_property $end lib_pin_name] eq "SI"} {
      return shift
    }
  }
  if {[llength [get_cells -quiet -of_objects $start]] == 0 && [regexp {^ca_[ab]_} [get_full_name $start]]} {
    return ca
  }
  set clocks [lmap clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
    expr {$clock eq "" ? "none" : [get_name $clock]}
  }]
  if {[lsort $clocks] eq {core_clk half_clk}} {
    return crossing
  }
  set ::other_group [join $clocks " to "]
  return other
}

proc clock_list {clocks} {
  return [expr {[llength $clocks] ? [join [lsort -unique $clocks] +] : "none"}]
}

# A crossing is told by the clocks that launch the signal, so logic may stand
# between its register and the cell.
proc cause_of {inst} {
  global domain macro_masters
  set output [get_pins -quiet [$inst getName]/Y]
  set loads [signal_loads $inst]
  if {$loads eq "overflow"} {
    return [cause_through_logic $output]
  }
  foreach load $loads {
    lassign $load target pin
    set master [[$target getMaster] getName]
    if {[lsearch -exact $macro_masters $master] >= 0} {
      return macro
    }
    if {[regexp {^SDF} $master] && $pin eq "SI"} {
      return shift
    }
  }
  set source [signal_source $inst]
  if {[lindex $source 0] eq "port" && [regexp {^ca_[ab]_} [lindex $source 1]]} {
    return ca
  }
  set launch [lmap clock [get_property $output clock_domains] {get_name $clock}]
  set captures {}
  foreach load $loads {
    set load_name [[lindex $load 0] getName]
    if {[info exists domain($load_name)]} {
      lappend captures $domain($load_name)
    }
  }
  foreach capture $captures {
    foreach {from to} {core_clk half_clk half_clk core_clk} {
      if {$capture eq $to && [lsearch -exact $launch $from] >= 0} {
        return crossing
      }
    }
  }
  set ::other_group "[clock_list $launch] to [clock_list $captures]"
  return other
}

foreach cause {ca crossing macro shift other} {
  set count($cause) 0
  set area($cause) 0.0
}
array set by_master {}
array set other_count {}
array set other_area {}

foreach entry $hold_cells {
  lassign $entry inst size
  set master [[$inst getMaster] getName]
  if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    abort $check "hold cell [$inst getName] is a $master without pins A and Y"
  }
  set cause [cause_of $inst]
  incr count($cause)
  set area($cause) [expr {$area($cause) + $size}]
  if {$cause eq "other"} {
    set group $::other_group
    if {![info exists other_count($group)]} {
      set other_count($group) 0
      set other_area($group) 0.0
    }
    incr other_count($group)
    set other_area($group) [expr {$other_area($group) + $size}]
  }
  incr by_master($master)
}

# ------------------------------------------------------------------------------
# Shift paths by chain
# ------------------------------------------------------------------------------

# Each chain is walked from its scan_in port through repeaters to the next
# scan input, lockup latch or scan_out port. A hold cell on the way from one
# element to the next is counted for that step, by what the step joins: the
# ports, a lockup latch, two flops on one clock leaf net, two leaves of one
# tree, or two trees.
set chain_count 16
set shift_kinds {port lockup leaf branch tree}
array set shift_label {
  port   "scan port"
  lockup "lockup latch"
  leaf   "one leaf"
  branch "two leaves"
  tree   "two trees"
}

proc is_repeater {inst} {
  return [regexp {^(BUFx|HB[0-9]|CKBUF|INVx|CKINV)} [[$inst getMaster] getName]]
}

proc chain_step {net} {
  set pending [list [list $net {}]]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current repeaters
    if {[dict exists $visited [$current getName]]} {
      continue
    }
    dict set visited [$current getName] 1
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return [list port $port $repeaters]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
        return [list flop $inst $repeaters]
      }
      if {$pin eq "D" && [regexp {^DLL} [[$inst getMaster] getName]]} {
        return [list lockup $inst $repeaters]
      }
      if {[is_repeater $inst]} {
        set output [pin_net $inst Y]
        if {$output ne "NULL"} {
          lappend pending [list $output [concat $repeaters [list $inst]]]
        }
      }
    }
  }
  return {}
}

proc clock_leaf {inst} {
  set net [pin_net $inst CLK]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Root of a clock net, back through repeaters and clock gates
proc clock_tree {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [pin_net $inst CLK]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

array set hold_size {}
foreach entry $hold_cells {
  set hold_size([[lindex $entry 0] getName]) [lindex $entry 1]
}
array set shift_count {}
array set shift_area {}
array set steps {}
foreach kind $shift_kinds {
  set steps($kind) 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set shift_count($chain,$kind) 0
    set shift_area($chain,$kind) 0.0
  }
}
set on_chains 0
set chain_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    abort $check "scan_in\[$chain\] is missing or on no net"
  }
  set net [$port getNet]
  set previous {port ""}
  for {set length 0} {1} {incr length} {
    set step [chain_step $net]
    if {$step eq ""} {
      abort $check "chain $chain stops after $length elements"
    }
    lassign $step kind element repeaters
    lassign $previous previous_kind previous_element
    if {$kind eq "port" || $previous_kind eq "port"} {
      set joins port
    } elseif {$kind eq "lockup" || $previous_kind eq "lockup"} {
      set joins lockup
    } elseif {[clock_leaf $element] eq [clock_leaf $previous_element]} {
      set joins leaf
    } elseif {[clock_tree [pin_net $element CLK]] eq [clock_tree [pin_net $previous_element CLK]]} {
      set joins branch
    } else {
      set joins tree
    }
    incr steps($joins)
    foreach repeater $repeaters {
      set name [$repeater getName]
      if {[info exists hold_size($name)]} {
        incr shift_count($chain,$joins)
        set shift_area($chain,$joins) [expr {$shift_area($chain,$joins) + $hold_size($name)}]
        incr on_chains
      }
    }
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "flop"} {
      incr chain_flops
    }
    set previous [list $kind $element]
    set net [pin_net $element [expr {$kind eq "lockup" ? "Q" : "QN"}]]
    if {$net eq "NULL"} {
      abort $check "chain $chain ends at [$element getName], whose output is on no net"
    }
  }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set total_count 0
set total_area 0.0
puts "hold-repair cells of $layout, register clocks from $sdc"
puts [format "%-28s %7s %10s %8s" cause cells "area um2" "area %"]
foreach cause {ca crossing macro shift other} \
        label {"CA inputs" "core_clk to half_clk" "macro inputs" "scan shift" "other"} {
  puts [format "%-28s %7d %10.2f %8.2f" $label $count($cause) $area($cause) [expr {100.0 * $area($cause) / $cell_area}]]
  incr total_count $count($cause)
  set total_area [expr {$total_area + $area($cause)}]
}
set share [expr {100.0 * $total_area / $cell_area}]
puts [format "%-28s %7d %10.2f %8.2f" total $total_count $total_area $share]
puts [format "%-28s %7s %10.2f" "standard cells" "" $cell_area]
puts "cell types: [join [lmap master [lsort [array names by_master]] {format "%s %d" $master $by_master($master)}] {, }]"
set groups [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 [array get other_count]]]
if {[llength $groups]} {
  puts "other, by launching and capturing clock"
  foreach {group cells} $groups {
    puts [format "  %-36s %7d %10.2f" $group $cells $other_area($group)]
  }
}
if {$named_other} {
  puts "  info  $named_other cells named like hold cells are no buffers and are not counted"
}
puts "A cell is counted once, under the first of macro inputs, scan shift, CA inputs and"
puts "core_clk to half_clk that its loads or its source show, and under other if none."
puts ""

puts "hold-repair cells on shift paths, by chain and by what the step joins ($chain_flops flops)"
puts [format "%-6s %s %7s %10s" chain [join [lmap kind $shift_kinds {format %13s $shift_label($kind)}] ""] cells "area um2"]
array set kind_total {}
foreach kind $shift_kinds {
  set kind_total($kind) 0
  set kind_area($kind) 0.0
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cells 0
  set size 0.0
  set line [format "%-6d " $chain]
  foreach kind $shift_kinds {
    append line [format %13d $shift_count($chain,$kind)]
    incr cells $shift_count($chain,$kind)
    set size [expr {$size + $shift_area($chain,$kind)}]
    incr kind_total($kind) $shift_count($chain,$kind)
    set kind_area($kind) [expr {$kind_area($kind) + $shift_area($chain,$kind)}]
  }
  puts [format "%s %7d %10.2f" $line $cells $size]
}
set shift_total_area 0.0
foreach kind $shift_kinds {
  set shift_total_area [expr {$shift_total_area + $kind_area($kind)}]
}
puts [format "%-6s %s %7d %10.2f" total [join [lmap kind $shift_kinds {format %13d $kind_total($kind)}] ""] $on_chains \
  $shift_total_area]
puts [format "%-6s %s" steps [join [lmap kind $shift_kinds {format %13d $steps($kind)}] ""]]
if {$on_chains != $count(shift)} {
  puts "  info  $on_chains cells on chain steps against $count(shift) under scan shift above, which also"
  puts "        counts cells that serve a scan input and other loads at once"
}
puts ""

judge $check [expr {$share <= $area_limit}] [format "hold cells %.2f%% of standard-cell area, limit %.0f%%" $share $area_limit]
finish $check [format "%d cells, %.1f um2, %.2f%% of standard-cell area" $total_count $total_area $share]
