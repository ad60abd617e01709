# ==============================================================================
# functional_eco.tcl
# Functional ECO on the released routed database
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

set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set log [open $record w]

proc note {text} {
  puts "eco: $text"
  puts $::log $text
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: net $name is not in the released database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the database"
  }
  return $inst
}

# Released state
# Every instance's master and place, to show at the end that none moved.
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Scan wiring: the net of every scan input, scan enable and scan port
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

global_route -start_incremental

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

# Brackets in names are escaped in the database, as the released registers'
# are, so that DEF, netlist and parasitics name the new registers alike.
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set name [string map {[ \\[ ] \\]} $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

set new_nets [dict create]
proc patch_net {kind name} {
  if {$kind eq "old"} {
    return [find_net $name]
  }
  if {![dict exists $::new_nets $name]} {
    if {[$::block findNet $name] ne "NULL"} {
      error "eco: net $name exists already"
    }
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

foreach entry $eco_pins {
  lassign $entry name pin kind net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  $iterm connect [patch_net $kind $net_name]
}

# Changed registers take their new input; the released net stays with its
# other loads.
set touched [dict create]
foreach entry $eco_rewired {
  lassign $entry name pin kind net_name
  if {$pin ne "D"} {
    error "eco: only data inputs are rewired, not $name/$pin"
  }
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  dict set touched [$old_net getName] $old_net
  $iterm disconnect
  $iterm connect [patch_net $kind $net_name]
}
note "[llength $new_insts] cells and [dict size $new_nets] nets added,\
  [llength $eco_rewired] register inputs rewired"

# Scan wiring of the released layout stays as it is.
foreach entry $eco_pins {
  lassign $entry name pin kind net_name
  if {$kind eq "old" && [string match scan_* $net_name]} {
    error "eco: the patch reaches the scan net $net_name"
  }
}

global_connect

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# Each new cell goes to the mean of the cells that it connects to. Released
# cells count at their places; new ones at their estimates, refined a few
# times.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set estimate [dict create]
set neighbours [dict create]
foreach inst $new_insts {
  set released_points {}
  set new_peers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {[dict exists $released [$peer getName]]} {
        lappend released_points [centre $peer]
      } else {
        lappend new_peers $peer
      }
    }
  }
  dict set neighbours [$inst getName] [list $released_points $new_peers]
}

set core [$block getCoreArea]
foreach round {1 2 3 4 5 6} {
  foreach inst $new_insts {
    lassign [dict get $neighbours [$inst getName]] released_points new_peers
    set points $released_points
    foreach peer $new_peers {
      if {[dict exists $estimate [$peer getName]]} {
        lappend points [dict get $estimate [$peer getName]]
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
    dict set estimate [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Fill by row, in order of x
set fill_masters $::env(FILL_CELLS)
set rows_fill [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $fill_masters} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows_fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y cells} $rows_fill {
  dict set rows_fill $y [lsort -integer -index 0 $cells]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
note "[dict size $rows_fill] rows hold fill"

# A new cell takes the nearest run of touching fill cells that is wide
# enough. The fill under it is removed and logged; the gap left beside it is
# filled again at the end.
proc take_fill {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y cells} $::rows_fill {
    set dy [expr {abs($row_y + $::row_height / 2.0 - $y)}]
    if {$best ne "" && $dy > [lindex $best 0]} {
      continue
    }
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      set end [lindex $cells $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $cells $last 1]
      }
      if {$end - $start < $width} {
        continue
      }
      set distance [expr {$dy + abs($start + $width / 2.0 - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row_y $first $last $start]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no fill run is wide enough for [$inst getName]"
  }
  lassign $best distance row_y first last start
  set cells [dict get $::rows_fill $row_y]
  set orient [[lindex $cells $first 2] getOrient]
  foreach entry [lrange $cells $first $last] {
    set fill [lindex $entry 2]
    puts $::log "fill removed: [$fill getName] [[$fill getMaster] getName] at [lindex $entry 0] $row_y for [$inst getName]"
    odb::dbInst_destroy $fill
  }
  dict set ::rows_fill $row_y [lreplace $cells $first $last]
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  return $distance
}

set removed_before [llength [$block getInsts]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_insts] {
  if {![dict exists $estimate [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $estimate [$inst getName]] x y
  set distance [take_fill $inst $x $y]
  set location [$inst getLocation]
  note [format "placed %s %s at (%.3f %.3f) um, %.2f um from its estimate" [$inst getName] \
    [[$inst getMaster] getName] [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] \
    [expr {$distance / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# A new register joins the clock leaf of the nearest released register that
# the new netlist clocks from the same net.
foreach entry $eco_clocks {
  lassign $entry name peers
  set inst [find_inst $name]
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
  set peer [lindex $best 1]
  set leaf [[$peer findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] $leaf
  note [format "clock of %s from %s, leaf %s, %.2f um away" $name [$peer getName] [$leaf getName] \
    [expr {[lindex $best 0] / 1000.0}]]
}

check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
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
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# No released cell moved, changed or went, fill aside.
set moved 0
set gone 0
dict for {name place} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lindex $place 0] ni $fill_masters} {
      incr gone
    }
    continue
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
    puts $log "moved: $name"
  }
}
note "$moved released cells moved or changed, $gone removed"

set scan_after [scan_wiring]
set scan_changes 0
dict for {pin net} $scan_before {
  if {![dict exists $scan_after $pin] || [dict get $scan_after $pin] ne $net} {
    incr scan_changes
    puts $log "scan changed: $pin"
  }
}
note "[dict size $scan_before] scan connections of 1.0, $scan_changes changed"
if {$scan_changes} {
  close $log
  error "eco: the scan wiring of 1.0 changed"
}
if {$moved || $gone} {
  close $log
  error "eco: released cells moved or went"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
note [format "setup %.2f ps, hold %.2f ps (estimate of this session)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Paths of the change
# The new registers and the rewired inputs are timed in this session. A
# miss stops the ECO, because a repair here would reach beyond the change.
set endpoints {}
foreach entry $eco_clocks {
  lappend endpoints [get_pins -quiet "[string map {[ \\[ ] \\]} [lindex $entry 0]]/D"]
}
foreach entry $eco_rewired {
  lappend endpoints [get_pins -quiet "[string map {[ \\[ ] \\]} [lindex $entry 0]]/[lindex $entry 1]"]
}
set endpoints [concat {*}$endpoints]
if {[llength $endpoints] != [llength $eco_clocks] + [llength $eco_rewired]} {
  error "eco: [llength $endpoints] endpoints of the change found, [expr {[llength $eco_clocks] + [llength $eco_rewired]}] expected"
}
foreach kind {max min} label {setup hold} {
  set path [lindex [find_timing_paths -path_delay $kind -to $endpoints -group_path_count 1] 0]
  set change_slack($label) [get_property $path slack]
  note [format "%s of the change %.2f ps, at %s" $label $change_slack($label) \
    [get_full_name [get_property $path endpoint]]]
}
if {$change_slack(setup) < 0 || $change_slack(hold) < 0} {
  close $log
  error "eco: the paths of the change miss timing"
}

orfs_write_db $::env(RESULTS_DIR)/$output.odb
close $log
