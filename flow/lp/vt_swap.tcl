# ==============================================================================
# vt_swap.tcl
# Higher threshold flavours on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TYPHOON_FLOW)/speed/clock_buffers.tcl

# Settings
# Databases are named as in the flow's results folder, and slacks are in ps.
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set input         [setting VT_INPUT 5_6_eco_final]
set output        [setting VT_OUTPUT 6_1_fill]
set sdc           [setting VT_SDC $::env(TYPHOON_SDC_FILE)]
set setup_target  [setting VT_SETUP_TARGET 25]
set hold_target   [setting VT_HOLD_TARGET 5]
set bands         [setting VT_BANDS {200 120 80 50}]
set smallest      [setting VT_SMALLEST_BATCH 8]
set setup_corner  [setting VT_SETUP_CORNER slow]
set hold_corner   [setting VT_HOLD_CORNER fast]
set clock_ports   [setting VT_CLOCK_PORTS {core_clk ca_clk_a ca_clk_b scan_clk}]
set start_time    [clock seconds]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input.odb
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
puts "vt_swap: $input with [file tail $sdc], into $output"

# The extracted wires are written and read back, as in flow/eco.tcl, so that
# the fast corner is annotated too.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc setup_slack {} {
  return [worst_slack -max -corner $::setup_corner]
}

proc hold_slack {} {
  return [worst_slack -min -corner $::hold_corner]
}

# Standard-cell leakage in uW: the design's less the macros'
proc leakage {corner} {
  set power [sta::design_power [sta::find_corner $corner]]
  return [expr {1e6 * ([lindex $power 2] - [lindex $power 18])}]
}

proc summary {label} {
  puts [format "vt_swap: %s setup %.2f ps at %s, hold %.2f ps at %s, hold %.2f ps at all corners" \
    $label [setup_slack] $::setup_corner [hold_slack] $::hold_corner [worst_slack -min]]
  foreach corner $::env(CORNERS) {
    puts [format "vt_swap: %s leakage %.2f uW at %s" $label [leakage $corner] $corner]
  }
}

extract ${output}_before
summary before
foreach corner $env(CORNERS) {
  set leakage_before($corner) [leakage $corner]
}

# A database that already misses a target is held to its own figure, so
# that the stage never makes it worse. A higher flavour drives less, so the
# pins over their maximum slew may not grow in number either: an RVT hold
# buffer in front of a macro's data pin passed both slacks and missed the
# slew limit at sign-off.
set setup_limit [expr {min($setup_target, [setup_slack])}]
set hold_limit  [expr {min($hold_target, [hold_slack])}]
set slew_limit  [sta::max_slew_violation_count]
puts "vt_swap: $slew_limit pins over their maximum slew before the swaps"
if {$setup_limit < $setup_target || $hold_limit < $hold_target} {
  puts [format "vt_swap: input misses a target, limits are setup %.2f ps and hold %.2f ps" \
    $setup_limit $hold_limit]
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# Clock network
# The nets of clock_network, which follows repeaters and clock gates, are
# grown further through any combinational cell, so that clock muxes and the
# cells behind them count as clock cells too. Registers stop the growth.
set clock_nets [clock_network $block $clock_ports]
set pending [dict values $clock_nets]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {[$other isOutputSignal] && $next ne "NULL" && ![dict exists $clock_nets [$next getName]]} {
        dict set clock_nets [$next getName] $next
        lappend pending $next
      }
    }
  }
}
puts "vt_swap: [dict size $clock_nets] clock nets"

proc higher_flavour {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} higher]} {
    return $higher
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} higher]} {
    return $higher
  }
  return ""
}

proc flavour {name} {
  regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag
  return [dict get {SL SLVT L LVT R RVT} $tag]
}

# Pin geometry of a master, by pin name and layer. Obstructions on the
# implant layers are left out, because those layers are what tells the
# flavours apart.
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
      continue
    }
    lappend obstructions [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
}

# Swap pairs are judged once each. A pair is refused when the higher master
# or its Liberty is missing, or when its size or pins differ, since only an
# identical footprint keeps the routing valid.
set pairs [dict create]
proc higher_master {master} {
  set name [$master getName]
  if {[dict exists $::pairs $name]} {
    return [dict get $::pairs $name]
  }
  set higher ""
  set target [higher_flavour $name]
  set candidate [$::db findMaster $target]
  if {$candidate eq "NULL"} {
    puts "vt_swap: refused $name, no master $target"
  } elseif {[get_lib_cells -quiet */$target] eq ""} {
    puts "vt_swap: refused $name, no Liberty cell $target"
  } elseif {[footprint $master] ne [footprint $candidate]} {
    puts "vt_swap: refused $name, $target differs in size or pins"
  } else {
    set higher $candidate
  }
  dict set ::pairs $name $higher
  return $higher
}

# Exclusions
set skipped [dict create]
proc skip {reason} {
  dict incr ::skipped $reason
}

proc movable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [higher_flavour $name] eq ""} {
    return 0
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)} $name]} {
    skip "fill, tap or tie"
    return 0
  }
  if {[regexp {^ICG} $name]} {
    skip "clock gate"
    return 0
  }
  if {[$inst isDoNotTouch]} {
    skip "dont_touch"
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    skip "spare"
    return 0
  }
  if {[string match scan_en_* [$inst getName]]} {
    skip "scan_en tree"
    return 0
  }
  set sequential [$master isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $::clock_nets [$net getName]]} {
      continue
    }
    # A register's own clock pin is allowed, its output on a clock net is not.
    if {!$sequential || ![$iterm isInputSignal]} {
      skip "clock network"
      return 0
    }
  }
  return 1
}

# Setup slack through a cell, the worst of its data pins
set unconstrained 1e9
proc cell_slack {inst} {
  set worst $::unconstrained
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $::clock_nets [$net getName]]} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "vt_swap: no timing pin $name"
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  if {[movable $inst]} {
    lappend candidates $inst
  }
}
dict for {reason count} $skipped {
  puts "vt_swap: skipped $count cells, $reason"
}
puts "vt_swap: [llength $candidates] candidates of LVT or SLVT"
if {[llength $candidates] == 0} {
  error "vt_swap: no candidate cell, so the stage cannot judge this database"
}

# ------------------------------------------------------------------------------
# Swaps by band
# ------------------------------------------------------------------------------

# A batch passes when both worst slacks stay within their limits, and is
# otherwise put back.
proc try_batch {batch} {
  set undo {}
  foreach pair $batch {
    lassign $pair inst master
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster $master
  }
  set setup [setup_slack]
  set hold [hold_slack]
  set slews [sta::max_slew_violation_count]
  if {$setup >= $::setup_limit && $hold >= $::hold_limit && $slews <= $::slew_limit} {
    return 1
  }
  if {[llength $batch] <= $::smallest} {
    puts [format "batch of %d from %s at %.1f ps fails, setup %.2f ps, hold %.2f ps, %d slews over" \
      [llength $batch] [[lindex $batch 0 0] getName] [lindex $batch 0 2] $setup $hold $slews]
  }
  foreach pair $undo {
    lassign $pair inst master
    $inst swapMaster $master
  }
  return 0
}

# A failed batch is tried again in halves, and a failed batch of the
# smallest size is left out. Slacks are read once a band, so cells on one
# path each see its whole slack and the last of them fail together. The
# band goes on past such a batch, and stops after VT_BAND_FAILURES of them.
set band_failures [setting VT_BAND_FAILURES 16]
proc swap_batch {batch} {
  if {$::failures >= $::band_failures} {
    return 0
  }
  if {[try_batch $batch]} {
    return [llength $batch]
  }
  if {[llength $batch] <= $::smallest} {
    incr ::failures
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  return [expr {[swap_batch [lrange $batch 0 $half-1]] + [swap_batch [lrange $batch $half end]]}]
}

# Bands are tried from the largest slack down. A cell that moves in one band
# can move again in a later one, SLVT to LVT and then to RVT.
set original [dict create]
foreach inst $candidates {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set total 0
foreach band $bands {
  set batch {}
  foreach inst $candidates {
    set master [$inst getMaster]
    if {[higher_flavour [$master getName]] eq ""} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack <= $band} {
      continue
    }
    set higher [higher_master $master]
    if {$higher ne ""} {
      lappend batch [list $inst $higher $slack]
    }
  }
  set batch [lsort -real -decreasing -index 2 $batch]
  set failures 0
  set swapped [swap_batch $batch]
  incr total $swapped
  puts [format "vt_swap: band %s ps, %d of %d cells swapped, %d batches failed%s, setup %.2f ps, hold %.2f ps" \
    $band $swapped [llength $batch] $failures [expr {$failures >= $band_failures ? ", band stopped" : ""}] \
    [setup_slack] [hold_slack]]
}

# Totals by flavour
set moves [dict create]
foreach inst $candidates {
  set from [dict get $original [$inst getName]]
  set to [[$inst getMaster] getName]
  if {$from ne $to} {
    dict incr moves "[flavour $from] to [flavour $to]"
  }
}
dict for {move count} $moves {
  puts "vt_swap: $count cells $move"
}
set refused 0
dict for {name higher} $pairs {
  if {$higher eq ""} {
    incr refused
  }
}
puts "vt_swap: $total swaps, $refused masters refused"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The masters keep their footprint, so the placement stays legal and the
# wires stay in place. The wires are extracted again to time the result
# from a fresh start.
check_placement
extract ${output}_after
summary after
foreach corner $env(CORNERS) {
  puts [format "vt_swap: leakage saved %.2f uW at %s, %.1f%%" \
    [expr {$leakage_before($corner) - [leakage $corner]}] $corner \
    [expr {100 * ($leakage_before($corner) - [leakage $corner]) / $leakage_before($corner)}]]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

if {[setup_slack] < $setup_limit || [hold_slack] < $hold_limit} {
  error [format "vt_swap: after extraction setup %.2f ps and hold %.2f ps miss the limits %.2f and %.2f ps" \
    [setup_slack] [hold_slack] $setup_limit $hold_limit]
}
set slews [sta::max_slew_violation_count]
puts "vt_swap: $slews pins over their maximum slew after the swaps"
if {$slews > $slew_limit} {
  report_check_types -max_slew -violators
  error "vt_swap: after extraction $slews pins are over their maximum slew, $slew_limit before"
}

orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
puts "vt_swap: done in [expr {[clock seconds] - $start_time}] s"
