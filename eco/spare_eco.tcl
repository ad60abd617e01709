# ==============================================================================
# spare_eco.tcl
# Metal-only ECO from the spare cells
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Settings
set start_odb $::env(ECO_START_ODB)
set patch $::env(ECO_PATCH_TCL)
set output $::env(ECO_OUTPUT)
set record $::env(ECO_RECORD)
set sdc $::env(ECO_SDC)

read_db $start_odb
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $patch

set block [ord::get_db_block]
set log [open $record w]

proc note {text} {
  puts "eco: $text"
  puts $::log $text
}

proc stop {text} {
  note "FAIL $text"
  close $::log
  error "eco: $text"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    stop "net $name is not in the released database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    stop "instance $name is not in the released database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ------------------------------------------------------------------------------
# Released state
# ------------------------------------------------------------------------------

# Every instance's master, place and orientation, fill included
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc scan_wiring {} {
  set wiring [dict create]
  foreach inst [$::block getInsts] {
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set wiring "[$inst getName]/$pin" [[$iterm getNet] getName]
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set wiring [$bterm getName] [[$bterm getNet] getName]
    }
  }
  return $wiring
}
set scan_before [scan_wiring]
note "start: [file tail $start_odb], [dict size $released] instances"

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

# A spare is free while every signal input sits on its group's tie net and
# its outputs drive nothing.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind] || $kind eq "tie"} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
        set tied 0
      }
    } elseif {$net ne "NULL"} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free {
  note "free spares: [llength $insts] $master"
}

# ------------------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------------------

# Names of the mapped netlist: the patch's inputs are nets of the layout,
# everything else is a new net.
set label_net [dict create]
foreach entry $spare_inputs {
  lassign $entry label name
  dict set label_net $label [find_net $name]
}
set alias [dict create]
foreach entry $spare_aliases {
  lassign $entry left right
  dict set alias $left $right
}

proc resolve {label} {
  set seen {}
  while {[dict exists $::alias $label] && $label ni $seen} {
    lappend seen $label
    set label [dict get $::alias $label]
  }
  return $label
}

set new_nets [dict create]
proc label_net {label} {
  set label [resolve $label]
  if {[dict exists $::label_net $label]} {
    return [dict get $::label_net $label]
  }
  if {![dict exists $::new_nets $label]} {
    set name "pred_err_stop_eco_[string trim $label _]"
    if {[$::block findNet $name] ne "NULL"} {
      stop "net $name exists already"
    }
    dict set ::new_nets $label [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $label]
}

# ------------------------------------------------------------------------------
# Places of the new gates
# ------------------------------------------------------------------------------

# Each gate and flop of the patch is first estimated at the mean of what it
# connects to: the cells on nets of the layout, the released register whose
# clock a flop joins, and the estimates of other new gates, refined a few
# times. Each then takes the nearest free spare of its master, in order of
# name.
set items {}
foreach entry $spare_gates {
  lassign $entry name master pins
  lappend items [list $name $master $pins {}]
}
foreach entry $spare_flops {
  lassign $entry name master data outputs peers
  set pins [list [list D $data]]
  foreach label $outputs {
    lappend pins [list QN $label]
  }
  lappend items [list $name $master $pins $peers]
}

# cells of the layout on each layout net, as fixed points
proc layout_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  return $points
}

set label_users [dict create]
foreach item $items {
  lassign $item name master pins peers
  foreach pin $pins {
    dict lappend label_users [resolve [lindex $pin 1]] $name
  }
}

set estimate [dict create]
foreach round {1 2 3 4 5 6 7 8} {
  foreach item $items {
    lassign $item name master pins peers
    set points {}
    foreach peer $peers {
      lappend points [centre [find_inst $peer]]
    }
    foreach pin $pins {
      set label [resolve [lindex $pin 1]]
      if {[dict exists $label_net $label]} {
        lappend points {*}[layout_points [dict get $label_net $label]]
      }
      foreach other [dict get $label_users $label] {
        if {$other ne $name && [dict exists $estimate $other]} {
          lappend points [dict get $estimate $other]
        }
      }
    }
    foreach entry $spare_rewired {
      lassign $entry gate pin label
      if {$name in [dict get $label_users [resolve $label]]} {
        lappend points [centre [find_inst $gate]]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set estimate $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

set chosen [dict create]
foreach item [lsort -index 0 -dictionary $items] {
  lassign $item name master pins peers
  if {![dict exists $estimate $name]} {
    stop "$name connects to nothing placed"
  }
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    stop "no free spare $master for $name"
  }
  lassign [dict get $estimate $name] x y
  set best {}
  set index 0
  foreach inst [dict get $free $master] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $index]
    }
    incr index
  }
  lassign $best distance inst index
  dict set free $master [lreplace [dict get $free $master] $index $index]
  dict set chosen $name $inst
  note [format "spare %s (%s) for %s, %.2f um from its estimate" [$inst getName] $master $name \
    [expr {$distance / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

global_route -start_incremental

# A used spare leaves dont_touch and its group's tie, then takes the patch's
# nets. Its tie net loses the spare's inputs.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

foreach item $items {
  lassign $item name master pins peers
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach pin $pins {
    lassign $pin pin_name label
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      stop "[$inst getName] has no pin $pin_name"
    }
    set net [label_net $label]
    $iterm connect $net
    touch $net
  }
}

# The released inputs that take the patch's nets
foreach entry $spare_rewired {
  lassign $entry gate pin label
  set iterm [[find_inst $gate] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "$gate/$pin is not connected in the released database"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set net [label_net $label]
  $iterm connect $net
  touch $net
  note "rewired $gate/$pin to [$net getName]"
}

# A new flop joins the clock net of the nearest released register of its
# peers.
foreach entry $spare_flops {
  lassign $entry name master data outputs peers
  set inst [dict get $chosen $name]
  lassign [centre $inst] x y
  set best {}
  foreach peer_name $peers {
    set peer [find_inst $peer_name]
    lassign [centre $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $peer]
    }
  }
  set clock [[[lindex $best 1] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  touch $clock
  note [format "clock of %s (%s) from %s, net %s, %.2f um away" $name [$inst getName] \
    [[lindex $best 1] getName] [$clock getName] [expr {[lindex $best 0] / 1000.0}]]
}

# Nothing of the patch may reach the scan wiring.
dict for {name net} $touched {
  if {[string match scan_* $name]} {
    stop "the patch reaches the scan net $name"
  }
}

set used_groups [dict create]
dict for {name inst} $chosen {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  dict incr used_groups $group
}
note "[dict size $chosen] spares used in [dict size $used_groups] groups, [dict size $new_nets] new nets,\
  [llength $spare_rewired] released inputs rewired"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[dict size $touched] nets rerouted"
foreach name [lsort [dict keys $touched]] {
  puts $log "rerouted: $name"
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every released cell stays with its master, place and orientation, and no
# cell comes or goes.
set changed 0
dict for {name place} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr changed
    puts $log "removed: $name"
    continue
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
    incr changed
    puts $log "moved or resized: $name"
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $released]}]
note "$changed released cells moved, resized or removed, $added added"

set scan_after [scan_wiring]
set scan_changes 0
dict for {pin net} $scan_before {
  if {![dict exists $scan_after $pin] || [dict get $scan_after $pin] ne $net} {
    incr scan_changes
    puts $log "scan changed: $pin"
  }
}
note "[dict size $scan_before] scan connections of 2.0, $scan_changes changed"
if {$scan_changes} {
  stop "the scan wiring of 2.0 changed"
}
if {$changed || $added} {
  stop "cells of 2.0 changed"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
note [format "setup %.2f ps, hold %.2f ps (estimate of this session)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Paths of the change
# The change's endpoints are timed here. A miss stops the ECO, because no
# cell may be added to mend it.
set endpoints {}
foreach entry $spare_flops {
  lappend endpoints [get_pins -quiet "[[dict get $chosen [lindex $entry 0]] getName]/D"]
}
foreach entry $spare_rewired {
  lassign $entry gate pin label
  set inst [find_inst $gate]
  if {$pin eq "D"} {
    lappend endpoints [get_pins -quiet "[$inst getName]/D"]
    continue
  }
  foreach other [[[$inst findITerm Y] getNet] getITerms] {
    if {[$other isInputSignal]} {
      lappend endpoints [get_pins -quiet "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
  }
}
set endpoints [lsort -unique [concat {*}$endpoints]]
note "[llength $endpoints] endpoints of the change"
foreach kind {max min} label {setup hold} {
  set path [lindex [find_timing_paths -path_delay $kind -to $endpoints -group_path_count 1] 0]
  set change_slack($label) [get_property $path slack]
  note [format "%s of the change %.2f ps, at %s" $label $change_slack($label) \
    [get_full_name [get_property $path endpoint]]]
}
if {$change_slack(setup) < 0 || $change_slack(hold) < 0} {
  stop "the paths of the change miss timing"
}

orfs_write_db $::env(RESULTS_DIR)/$output.odb
close $log
