# ==============================================================================
# scan_clk_balance.tcl
# scan_clk branches rebuilt and levelled, release 3.0 constraints
# ==============================================================================

# The repair after global routing can split the net from the scan_clk port
# buffer to the clock muxes and undo the branches that the tree step sized.
# Every buffer between the port buffer and the muxes' scan_clk inputs is
# therefore replaced here by a branch of its own for each tree, padded at
# its mux and kept through later repair.

set block [ord::get_db_block]

# Limits and cells, ps and um
set ::scan_spread_limit 80
set ::scan_mean_tolerance 10
set repeater_spacing 60
set repeater_cell BUFx4_ASAP7_75t_SL
set pad_cell BUFx2_ASAP7_75t_SL
set pad_delay 14
set rounds 8

set ::scan_trees {core half ca_a ca_b}
foreach tree $::scan_trees {
  set mux [$block findInst u_clock_reset.u_${tree}_mux.u_mux]
  if {$mux eq "NULL"} {
    error "scan_clk_balance: no clock mux u_clock_reset.u_${tree}_mux.u_mux"
  }
  set scan_input($tree) [$mux findITerm B1]
}

# ------------------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------------------

# Sinks of each tree, from its mux output through buffers, inverters and
# clock gates
proc scan_tree_sinks {} {
  set sinks [dict create]
  foreach tree $::scan_trees {
    set drivers [get_pins u_clock_reset.u_${tree}_mux.u_mux/Y]
    while {[llength $drivers]} {
      set drivers [lassign $drivers driver]
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] != 1} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set sinks [get_full_name $load] $tree
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
          lappend drivers {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
      }
    }
  }
  return $sinks
}

# Late arrivals of scan_clk at the sinks of each tree, in scan shift. The
# session's own constraints are put into shift for the measure and then set
# back, and write_sdc at the end of the hook must give the same file. The
# timer takes the latest scene, which is the slow corner.
proc scan_arrivals {} {
  set sinks [scan_tree_sinks]
  set_case_analysis 1 [get_ports {scan_mode scan_en}]
  unset_case_analysis [get_ports scan_clk]
  create_clock -name scan_clk_balance -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk_balance]

  set figures [dict create]
  set all {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "scan_clk_balance: no scan_clk arrival at $name"
    }
    lappend all $arrival
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
      dict lappend figures [dict get $sinks $name] $arrival
    }
  }

  delete_clock [get_clocks scan_clk_balance]
  set_case_analysis 0 [get_ports {scan_clk scan_en scan_mode}]

  set result [dict create]
  foreach tree $::scan_trees {
    if {![dict exists $figures $tree]} {
      error "scan_clk_balance: no registers behind the $tree mux"
    }
    set values [dict get $figures $tree]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set result $tree [list [expr {$sum / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  dict set result all [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
  return $result
}

proc scan_tree_mean {figures tree} {
  return [lindex [dict get $figures $tree] 0]
}

proc scan_spread {figures} {
  lassign [dict get $figures all] least most
  return [expr {$most - $least}]
}

estimate_parasitics -global_routing
write_sdc $::env(OBJECTS_DIR)/scan_clk_balance_before.sdc
set before [scan_arrivals]

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

set port_net [[$block findBTerm scan_clk] getNet]
set port_buffer NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    if {$port_buffer ne "NULL"} {
      error "scan_clk_balance: the scan_clk port drives more than its buffer"
    }
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "NULL" || ![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
  error "scan_clk_balance: the scan_clk port has no buffer"
}
set root_net [[$port_buffer findITerm Y] getNet]

# Every buffer from the port buffer to the mux inputs. Any other load on the
# way stops the hook, because the branches would be rebuilt around it.
set mux_inputs [lmap tree $::scan_trees {set scan_input($tree)}]
set old_buffers {}
set nets [list $root_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm in $mux_inputs} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      error "scan_clk_balance: [$inst getName] ([[$inst getMaster] getName]) lies on scan_clk ahead of the muxes"
    }
    lappend old_buffers $inst
    lappend nets [[$inst findITerm Y] getNet]
  }
}
set old_names [lsort [lmap inst $old_buffers {$inst getName}]]

global_route -start_incremental
if {[llength $old_buffers]} {
  remove_buffers $old_buffers
}
foreach tree $::scan_trees {
  if {[$scan_input($tree) getNet] ne $root_net} {
    error "scan_clk_balance: the $tree mux input is not on the port buffer's net after the buffers were taken out"
  }
}

# One branch from the port buffer to each mux, with repeaters along the way
# east and then north or south.
set dbu [$block getDbUnitsPerMicron]
lassign [$port_buffer getLocation] start_x start_y
foreach tree $::scan_trees {
  lassign [[$scan_input($tree) getInst] getLocation] end_x end_y
  set run_x [expr {abs($end_x - $start_x)}]
  set run_y [expr {abs($end_y - $start_y)}]
  set length [expr {double($run_x + $run_y)}]
  set segments [expr {max(1, int(ceil($length / $dbu / $repeater_spacing)))}]
  for {set index 0} {$index < $segments} {incr index} {
    set along [expr {$length * $index / $segments}]
    if {$along <= $run_x} {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * $along}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($along - $run_x)}]
    }
    insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins u_clock_reset.u_${tree}_mux.u_mux/B1] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name scan_branch_$tree -net_name scan_branch_$tree
  }
  set repeaters($tree) $segments
  set pads($tree) 0
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set figures [scan_arrivals]

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# The tree latest without padding sets the target, and the others get pad
# buffers at their mux. A pad delay is learnt for each tree from its last
# change.
set latest [lindex $::scan_trees 0]
foreach tree $::scan_trees {
  if {[scan_tree_mean $figures $tree] > [scan_tree_mean $figures $latest]} {
    set latest $tree
  }
  set delay($tree) $pad_delay
}

proc scan_pad_branch {tree count cell} {
  set pin [get_pins u_clock_reset.u_${tree}_mux.u_mux/B1]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name scan_branch_$tree -net_name scan_branch_$tree
  }
}

# The pad nearest the mux goes first.
proc scan_unpad_branch {tree count} {
  set block [ord::get_db_block]
  set iterm [[$block findInst u_clock_reset.u_${tree}_mux.u_mux] findITerm B1]
  for {set index 0} {$index < $count} {incr index} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    remove_buffers [list $driver]
  }
}

set round 0
while {1} {
  set changes [dict create]
  foreach tree $::scan_trees {
    if {$tree eq $latest} {
      continue
    }
    set shortfall [expr {[scan_tree_mean $figures $latest] - [scan_tree_mean $figures $tree]}]
    if {abs($shortfall) <= $::scan_mean_tolerance} {
      continue
    }
    set change [expr {max(-$pads($tree), round($shortfall / $delay($tree)))}]
    if {$change != 0} {
      dict set changes $tree $change
    }
  }
  if {[dict size $changes] == 0 || $round == $rounds} {
    break
  }
  incr round

  global_route -start_incremental
  dict for {tree change} $changes {
    if {$change > 0} {
      scan_pad_branch $tree $change $pad_cell
    } else {
      scan_unpad_branch $tree [expr {-$change}]
    }
    incr pads($tree) $change
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set previous $figures
  set figures [scan_arrivals]
  dict for {tree change} $changes {
    set moved [expr {[scan_tree_mean $figures $tree] - [scan_tree_mean $previous $tree]}]
    if {$moved / $change > 2} {
      set delay($tree) [expr {$moved / $change}]
    }
  }
  puts [format "scan_clk_balance: round %d, %s" $round [join [lmap tree $::scan_trees \
    {format "%s %d pads %.1f ps" $tree $pads($tree) [scan_tree_mean $figures $tree]}] ", "]]
}

# ------------------------------------------------------------------------------
# Kept branches
# ------------------------------------------------------------------------------

set kept 0
foreach tree $::scan_trees {
  set net [$scan_input($tree) getNet]
  while {$net ne $root_net} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan_clk_balance: the $tree branch has an undriven net [$net getName]"
    }
    $driver setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept
    set net [[$driver findITerm A] getNet]
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set figures [scan_arrivals]

proc scan_file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
write_sdc $::env(OBJECTS_DIR)/scan_clk_balance_after.sdc
if {[scan_file_text $::env(OBJECTS_DIR)/scan_clk_balance_before.sdc] ne [scan_file_text $::env(OBJECTS_DIR)/scan_clk_balance_after.sdc]} {
  error "scan_clk_balance: the constraints differ after the shift measure"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "scan_clk_balance: [llength $old_buffers] buffers taken out ([join $old_names {, }]), $kept put in and kept with their nets"
foreach tree $::scan_trees {
  lassign [dict get $before $tree] mean_before least_before most_before
  lassign [dict get $figures $tree] mean_after least_after most_after
  puts [format "scan_clk_balance: %-4s before %.1f ps (%.1f to %.1f), after %.1f ps (%.1f to %.1f), %d repeaters and %d pads, %+.1f ps from %s" \
    $tree $mean_before $least_before $most_before $mean_after $least_after $most_after \
    $repeaters($tree) $pads($tree) [expr {$mean_after - [scan_tree_mean $figures $latest]}] $latest]
}
puts [format "scan_clk_balance: spread over all sinks %.1f ps before, %.1f ps after, limit %d, slow corner with the derates of the constraints" \
  [scan_spread $before] [scan_spread $figures] $::scan_spread_limit]

foreach tree $::scan_trees {
  if {abs([scan_tree_mean $figures $tree] - [scan_tree_mean $figures $latest]) > 2 * $::scan_mean_tolerance} {
    error "scan_clk_balance: the $tree registers stay [format %.1f [expr {[scan_tree_mean $figures $latest] - [scan_tree_mean $figures $tree]}]] ps from $latest"
  }
}
if {[scan_spread $figures] > $::scan_spread_limit} {
  error "scan_clk_balance: scan_clk spread [format %.1f [scan_spread $figures]] ps over the limit of $::scan_spread_limit ps"
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The project's skew script times each corner in a session of its own with
# that corner's Liberty alone, because a session with several corners mixes
# clock latencies. The three sessions run side by side on a copy of the
# database and the estimated wires.
set check_stem $::env(OBJECTS_DIR)/scan_clk_balance
file delete {*}[glob -nocomplain $check_stem*.spef]
write_db $check_stem.odb
estimate_parasitics -global_routing -spef_file $check_stem.spef
set spef [lindex [lsort [glob -nocomplain $check_stem*.spef]] 0]
if {$spef eq ""} {
  error "scan_clk_balance: no estimated wires were written for the corner check"
}

set project [file dirname $::env(TYPHOON_FLOW)]
set sessions [dict create]
foreach corner {SS TT FF} {
  set command [list env FLOW_HOME=[file dirname $::env(SCRIPTS_DIR)] METRICS_DEF=$check_stem.odb \
    METRICS_SDC=$::env(TYPHOON_SHIFT_FLOW_SDC) METRICS_CORNER=$corner METRICS_SCAN_SKEW=1 \
    METRICS_SPEF=$spef $::env(OPENROAD_EXE) -threads 1 -no_splash -exit $project/scripts/metrics/skew.tcl]
  dict set sessions $corner [open |[concat $command {2>@1}]]
}

set missed {}
dict for {corner channel} $sessions {
  set output [read $channel]
  set status [catch {close $channel}]
  set log [open ${check_stem}_$corner.log w]
  puts -nonewline $log $output
  close $log
  set verdict [lsearch -inline -regexp [split $output \n] {^(PASS|FAIL) scan-skew:}]
  foreach line [split $output \n] {
    if {[regexp {^  (ok|MISS) +scan_clk spread} $line]} {
      puts "scan_clk_balance: $corner $line"
    }
  }
  if {$status || ![string match PASS* $verdict]} {
    lappend missed "$corner ([expr {$verdict eq "" ? "no verdict, see ${check_stem}_$corner.log" : $verdict}])"
  }
}
file delete $check_stem.odb {*}[glob -nocomplain $check_stem*.spef]
if {[llength $missed]} {
  error "scan_clk_balance: the skew script does not pass at [join $missed {, }]"
}

# The guides on file were written before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
