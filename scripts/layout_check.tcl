# ==============================================================================
# layout_check.tcl
# Placed design against floorplan and scan targets
# ==============================================================================

# Run with openroad -exit, with LAYOUT_DEF (the placed DEF), LAYOUT_CONFIG
# (flow/config.mk) and PLATFORM_DIR (the ASAP7 platform) in the environment.
# Every section must report; an unreadable input or a missing section fails.

set passed 0
set failed 0
set failures {}

proc result {section ok message} {
  global passed failed failures
  if {$ok} {
    incr passed
    puts "PASS $section: $message"
  } else {
    incr failed
    lappend failures $section
    puts "FAIL $section: $message"
  }
}

proc finish {} {
  global passed failed failures
  puts "$passed passed, $failed failed"
  if {$failed} {
    puts "failed sections: [lsort -unique $failures]"
  }
  exit [expr {$failed ? 1 : 0}]
}

proc abort {message} {
  global passed failed
  puts "FAIL input: $message"
  incr failed
  finish
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {LAYOUT_DEF LAYOUT_CONFIG PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
foreach name {LAYOUT_DEF LAYOUT_CONFIG} {
  if {![file readable $::env($name)]} {
    abort "$name $::env($name) cannot be read"
  }
}

set settings [dict create]
set channel [open $::env(LAYOUT_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    abort "flow setting $name is missing from $::env(LAYOUT_CONFIG)"
  }
  return [dict get $settings $name]
}

set lef_dir $::env(PLATFORM_DIR)/lef
if {[catch {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_64x64.lef
  read_lef $lef_dir/fakeram_256x64.lef
  read_def $::env(LAYOUT_DEF)
} message]} {
  abort "reading the layout: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  abort "the layout holds no instances"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set expected {
  PLATFORM                asap7
  FLOORPLAN_UTILIZATION   52
  FLOORPLAN_ASPECT        1.5
  CORNERS                 {slow fast}
  MIN_ROUTING_LAYER       M2
  MAX_ROUTING_LAYER       M7
  SCAN_CHAINS             16
}
set mismatches {}
foreach {name value} $expected {
  if {[setting $name] ne $value} {
    lappend mismatches "$name is [setting $name], not $value"
  }
}
foreach hook {PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL PDN_TCL POST_PDN_TCL
              POST_GLOBAL_PLACE_TCL} {
  set path [string map [list {$(TYPHOON_FLOW)} [file dirname $::env(LAYOUT_CONFIG)]] [setting $hook]]
  if {![file readable $path]} {
    lappend mismatches "$hook names $path, which cannot be read"
  }
}
result settings [expr {[llength $mismatches] == 0}] \
  [expr {[llength $mismatches] ? [join $mismatches "; "] : "targets and hooks as planned"}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set aspect [expr {$die_width / $die_height}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The core is the die less FLOORPLAN_MARGIN; rows alone would understate it
# where the arrays take the top rows.
set margin [setting FLOORPLAN_MARGIN]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set start [setting FLOORPLAN_UTILIZATION]
set row_box [$block getCoreArea]
set edge [expr {round($margin * $dbu)}]
result outline [expr {abs($aspect - [setting FLOORPLAN_ASPECT]) <= 0.015
                      && [$row_box xMin] == $edge && [$row_box yMin] == $edge
                      && [$die xMax] - [$row_box xMax] - $edge < 0.054 * $dbu}] \
  [format "die %.3f x %.3f um, width to height %.3f, rows from %.2f um inside" $die_width $die_height $aspect $margin]
# Placement adds taps, scan flops, port and repair buffers to the 52% of the
# synthesized netlist; 18 points is the growth allowed before routing.
result utilization [expr {$utilization >= $start - 0.5 && $utilization <= $start + 18}] \
  [format "%.1f%% placed (cells, taps and macros over the core), from %s%% at the floorplan" \
    $utilization $start]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros_of {block master prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${prefix}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
set grid [$tech getManufacturingGrid]
set channel [setting MACRO_CHANNEL]
set problems {}
set positions {}

foreach side {a b} {
  set array [macros_of $block fakeregfile_64x64 u_bank_tracker_$side]
  set mr [macros_of $block fakeram_256x64 u_mr_image_$side]
  if {[llength $array] != 8 || [llength $mr] != 1} {
    lappend problems "subchannel $side has [llength $array] two-port and [llength $mr] MR macros"
    continue
  }

  # on grid and pins on track
  foreach inst [concat $array $mr] {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($centre - $m4_first) % $m4_pitch} {
        lappend problems "[$inst getName] pin [[$iterm getMTerm] getName] is off the M4 tracks"
      }
      break
    }
  }

  # columns: MY beside R0, one channel per pair
  set columns [dict create]
  set rows [dict create]
  foreach inst $array {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
    dict lappend rows [$box yMin] $inst
  }
  set xs [lsort -integer [dict keys $columns]]
  set ys [lsort -integer [dict keys $rows]]
  if {[llength $xs] != 4 || [llength $ys] != 2} {
    lappend problems "array $side is [llength $xs] columns by [llength $ys] rows, not 4 by 2"
    continue
  }
  foreach x $xs orient {MY R0 MY R0} {
    foreach inst [dict get $columns $x] {
      if {[$inst getOrient] ne $orient} {
        lappend problems "[$inst getName] is [$inst getOrient], its column wants $orient"
      }
    }
  }
  set width [um [[[lindex $array 0] getMaster] getWidth]]
  foreach pair {0 2} {
    set gap [expr {[um [lindex $xs [expr {$pair + 1}]]] - [um [lindex $xs $pair]] - $width}]
    if {abs($gap - $channel) > 0.001 || $gap < 6.5 || $gap > 8.0} {
      lappend problems [format "array %s pin channel %d is %.3f um, planned %s" $side $pair $gap $channel]
    }
  }
  set back [expr {[um [lindex $xs 2]] - [um [lindex $xs 1]] - $width}]
  if {abs($back) > 0.001} {
    lappend problems [format "array %s pairs stand %.3f um apart, not back to back" $side $back]
  }
  set x_min [um [lindex $xs 0]]
  set x_max [expr {[um [lindex $xs end]] + $width}]
  set y_min [um [lindex $ys 0]]
  set y_max [expr {[um [lindex $ys end]] + [um [[[lindex $array 0] getMaster] getHeight]]}]
  set margin [setting FLOORPLAN_MARGIN]
  if {abs($y_max - ($die_height - $margin)) > 0.001} {
    lappend problems [format "array %s ends %.3f um below the core's north edge" $side [expr {$die_height - $margin - $y_max}]]
  }
  if {$side eq "a" && (abs($x_min - $margin) > 0.001 || $x_max > $die_width / 2)} {
    lappend problems [format "array a spans x %.3f to %.3f, not the west edge of the west half" $x_min $x_max]
  }
  if {$side eq "b" && (abs($x_max - ($die_width - $margin)) > 0.001 || $x_min < $die_width / 2)} {
    lappend problems [format "array b spans x %.3f to %.3f, not the east edge of the east half" $x_min $x_max]
  }

  # MR macro: outer edge, south of the array, pins towards the core
  set box [[lindex $mr 0] getBBox]
  set orient [[lindex $mr 0] getOrient]
  set edge [expr {round($margin * $dbu)}]
  set raised [expr {[$box yMin] - $edge}]
  if {$side eq "a" && ([$box xMin] != $edge || $raised < 0 || $raised >= $m4_pitch || $orient ne "MY")} {
    lappend problems "MR a is $orient at x [um [$box xMin]], not MY in the south-west corner of the core"
  }
  if {$side eq "b" && ([$box xMax] != [$die xMax] - $edge || $raised < 0 || $raised >= $m4_pitch || $orient ne "R0")} {
    lappend problems "MR b is $orient at x [um [$box xMax]], not R0 in the south-east corner of the core"
  }
  if {[um [$box yMax]] > $y_min} {
    lappend problems "MR $side reaches into its array"
  }
  lappend positions [format "%s %.3f,%.3f-%.3f,%.3f" $side $x_min $y_min $x_max $y_max]
}
result macros [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "arrays [join $positions {, }]"}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu) - 1}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu) - 1}]
set problems {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14 * $dbu} {
    incr short_rows
  }
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "row [$row getName] inside the halo of $name"
    }
  }
}
if {$short_rows} {
  lappend problems "$short_rows rows shorter than 14 um, which get no taps"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 4} {
  lappend problems "$soft soft blockages, one is planned at each of the 4 channel mouths"
}
result keepouts [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "rows clear of halos, $soft channel-mouth blockages"}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc edge_of {box die} {
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set plan {
  {^ca_(a_\w+|clk_a)(\[\d+\])?$}            south M5 west
  {^ca_(b_\w+|clk_b)(\[\d+\])?$}            south M5 east
  {^(eng_\w+|half_clk_phase)(\[\d+\])?$}    north M5 any
  {^(core_clk|rst_n|scan_\w+)(\[\d+\])?$}   west  M4 any
}
set problems {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set edge [edge_of $box $die]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set matched 0
  foreach {pattern want_edge want_layer half} $plan {
    if {![regexp $pattern $name]} {
      continue
    }
    set matched 1
    if {$edge ne $want_edge || $layer ne $want_layer} {
      lappend problems "$name is on the $edge edge on $layer, planned $want_edge on $want_layer"
    } elseif {($half eq "west" && $centre > [$die xMax] / 2) || ($half eq "east" && $centre < [$die xMax] / 2)} {
      lappend problems "$name is outside the $half half"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict set buses $bus $bit [expr {$edge in {south north} ? $centre : ([$box yMin] + [$box yMax]) / 2}]
    }
    break
  }
  if {!$matched} {
    lappend problems "$name has no planned edge"
  }
  incr placed
}
if {![info exists buses]} {
  set buses [dict create]
}
dict for {bus bits} $buses {
  set previous ""
  foreach bit [lsort -integer [dict keys $bits]] {
    set position [dict get $bits $bit]
    if {$previous ne "" && $position <= $previous} {
      lappend problems "$bus\[$bit\] is out of order along its edge"
      break
    }
    set previous $position
  }
}
if {$placed < 280} {
  lappend problems "only $placed signal ports found"
}
result pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$placed ports on their planned edges and layers, buses in order"}]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "undriven"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return undriven
}

# Chain successor of a net: scan inputs and lockup latches reached through
# buffers and inverters, and the scan_out port.
proc chain_next {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Spare flops of the speed grade stay off the chains. One counts as a spare
# only by its name and a clock pin tied to a TIELO cell.
proc tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set problems {}
set scan_flops 0
set plain_flops 0
set spare_flops 0
set latches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master] && [tied_spare $inst]} {
    incr spare_flops
  } elseif {[regexp {^SDF} $master]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      lappend problems "[$inst getName] has no scan input"
    }
  } elseif {[regexp {^DFF[HL]Q} $master]} {
    incr plain_flops
  } elseif {[regexp {^D[HL]L} $master]} {
    lappend latches $inst
    if {![regexp {^DLLx1_} $master]} {
      lappend problems "[$inst getName] is a $master latch, only DLLx1 lockups are planned"
    }
  }
}
if {$plain_flops} {
  lappend problems "$plain_flops flops without reset were not swapped to scan flops"
}
if {$scan_flops == 0} {
  lappend problems "no scan flops"
}

set chains [setting SCAN_CHAINS]
set lengths {}
set visited [dict create]
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set root ""
  set last ""
  set ended ""
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend problems "chain $chain splits or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set ended $item
      break
    }
    if {[dict exists $visited [$item getId]]} {
      lappend problems "chain $chain reaches [$item getName] a second time"
      break
    }
    dict set visited [$item getId] 1
    set item_root [clock_root [[$item findITerm CLK] getNet]]
    if {$kind eq "latch"} {
      if {$last ne "flop" } {
        lappend problems "chain $chain has a lockup latch after a $last"
      }
      set lockup_root $item_root
      set net [[$item findITerm Q] getNet]
      set last latch
      continue
    }
    if {$root ne "" && $item_root ne $root} {
      if {$last ne "latch" || $lockup_root ne $root} {
        lappend problems "chain $chain crosses from $root to $item_root without a lockup latch"
      } else {
        incr crossings
      }
    }
    set root $item_root
    set last flop
    set net [[$item findITerm QN] getNet]
    incr length
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $ended"
  }
  if {$ended ne "" && $last ne "flop"} {
    lappend problems "chain $chain ends on a $last"
  }
  lappend lengths $length
}
set chained 0
foreach length $lengths {
  incr chained $length
}
if {$chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flops are on the chains"
}
if {[llength $lengths] == $chains && $chained > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set mean [expr {double($chained) / $chains}]
  if {($longest - $shortest) / $mean > 0.10} {
    lappend problems "chains of $shortest to $longest flops are not balanced within 10%"
  }
} else {
  set longest 0
  set shortest 0
}
result scan [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] :
    "$scan_flops scan flops in $chains chains of $shortest to $longest, $crossings tree crossings through [llength $latches] lockup latches, $spare_flops tied spare flops left out"}]

# scan_en reaches every scan enable through buffers only
set problems {}
set pending [list [[$block findBTerm scan_en] getNet]]
set enables 0
set widest 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set want [expr {$scan_flops}]
if {$enables < $want} {
  lappend problems "$enables of $want scan flop enables hang on the scan_en buffer tree"
}
if {$widest > 64} {
  lappend problems "a scan_en net drives $widest pins"
}
result scan_enable [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "$enables enables behind buffers, at most $widest pins a net"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signal wiring is read from the DEF text: its segments give each layer and
# the x span of every M7 piece, vias by their name.
proc via_layers {tech block name} {
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  if {$via eq "NULL"} {
    abort "via $name of the DEF is not known"
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
  }
  return $boxes
}

set signal_layers [dict create]
set signal_m7 {}
set channel [open $::env(LAYOUT_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*NETS\s+\d+} $line]} {
    set in_nets 1
    continue
  }
  if {[regexp {^\s*END\s+NETS} $line]} {
    break
  }
  if {!$in_nets || ![regexp {(ROUTED|FIXED|COVER|NEW)\s+(\w+)(.*)$} $line -> kind layer rest]} {
    continue
  }
  dict incr signal_layers $layer
  set x ""
  set xs {}
  foreach {token} [regexp -all -inline {\(\s*[-\d*]+\s+[-\d*]+[^)]*\)|RECT\s*\([^)]*\)|[A-Za-z_]\S*} $rest] {
    if {[regexp {^\(\s*([-\d*]+)\s+([-\d*]+)} $token -> px py]} {
      if {$px ne "*"} {
        set x $px
      }
      lappend xs $x
    } elseif {[regexp {^RECT\s*\(\s*(-?\d+)\s+-?\d+\s+(-?\d+)} $token -> rx0 rx1]} {
      if {$layer eq "M7"} {
        lappend signal_m7 [list [expr {$x + $rx0}] [expr {$x + $rx1}]]
      }
    } elseif {$x ne "" && $token ni {MASK TAPER TAPERRULE STYLE VIRTUAL}} {
      foreach box [via_layers $tech $block $token] {
        lassign $box via_layer vx0 vx1
        dict incr signal_layers $via_layer
        if {$via_layer eq "M7"} {
          lappend signal_m7 [list [expr {$x + $vx0}] [expr {$x + $vx1}]]
        }
      }
    }
  }
  if {$layer eq "M7" && [llength $xs]} {
    set half [expr {[[$tech findLayer M7] getWidth] / 2}]
    lappend signal_m7 [list [expr {[tcl::mathfunc::min {*}$xs] - $half}] [expr {[tcl::mathfunc::max {*}$xs] + $half}]]
  }
}
close $channel

set top_level [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set problems {}
dict for {layer count} $signal_layers {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level} {
    lappend problems "$count signal segments on $layer"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
result layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] :
    "signal wiring ([dict size $signal_layers] layers and vias seen) and pins on M1 to [setting MAX_ROUTING_LAYER]"}]

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------

set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set keep [expr {$half_width + [$m7 getSpacing]}]
set phase [setting M7_RESERVED_PHASE]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == $phase} {
    lappend reserved $x
  }
  incr index
}
set spacing [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set first [lindex $reserved 0]

# shapes of the block on M7, as x intervals
set shapes {}
foreach interval $signal_m7 {
  lappend shapes [concat signal $interval]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set x [lindex [$wire getViaXY] 0]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend shapes [list [$net getName] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
          }
        }
      } elseif {[$wire getTechLayer] eq $m7} {
        lappend shapes [list [$net getName] [$wire xMin] [$wire xMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend shapes [list [$bterm getName] [$box xMin] [$box xMax]]
      }
    }
  }
}

set problems {}
set straps 0
foreach shape $shapes {
  lassign $shape name x0 x1
  set below [expr {$first + (($x0 - $first) / $spacing) * $spacing}]
  foreach centre [list [expr {$below - $spacing}] $below [expr {$below + $spacing}] [expr {$below + 2 * $spacing}]] {
    if {$x0 < $centre + $keep && $x1 > $centre - $keep} {
      lappend problems [format "%s on M7 at x %.3f to %.3f touches the reserved track at %.3f" \
        $name [um $x0] [um $x1] [um $centre]]
      break
    }
  }
  if {$x1 - $x0 > 2 * [$m7 getWidth] + [$m7 getSpacing]} {
    lappend problems [format "%s on M7 is %.3f um wide, more than two tracks" $name [um [expr {$x1 - $x0}]]]
  }
  incr straps
}

set covered 0
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set obstructions [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX]
  }
}
foreach x $reserved {
  if {[dict exists $obstructions $x] && [dict get $obstructions $x] >= 2 * $half_width} {
    incr covered
  }
}
if {$covered != [llength $reserved]} {
  lappend problems "[expr {[llength $reserved] - $covered}] of [llength $reserved] reserved tracks carry no full-height blockage"
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend supply_pins [$bterm getName]
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  if {$net ni $supply_pins} {
    lappend problems "$net has no M7 pin"
  }
}
result m7_reservation [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] :
    "[llength $reserved] reserved tracks blocked, $straps M7 shapes of the block clear of them"}]

finish
