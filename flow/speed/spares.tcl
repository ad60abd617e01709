# ==============================================================================
# spares.tcl
# Spare cell groups on a grid over the core
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] exists already"
  }
}

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# Cells in row order, the tie in the middle to keep its nets short. The kit
# has no mux cell, so the mux is an AO22 beside a spare inverter for its
# select.
set kinds {
  flop_a      DFFHQNx1_ASAP7_75t_L
  nand        NAND2x1_ASAP7_75t_L
  nor         NOR2x1_ASAP7_75t_L
  inverter_a  INVx2_ASAP7_75t_L
  mux_select  INVx1_ASAP7_75t_L
  tie         TIELOx1_ASAP7_75t_L
  mux         AO22x1_ASAP7_75t_L
  aoi         AOI22x1_ASAP7_75t_L
  inverter_b  INVx2_ASAP7_75t_L
  buffer      BUFx2_ASAP7_75t_L
  flop_b      DFFHQNx1_ASAP7_75t_L
}
set group_width 0
set group_area 0.0
foreach {kind master_name} $kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set spare_master($kind) $master
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set group_cells [expr {[llength $kinds] / 2}]

# ------------------------------------------------------------------------------
# Cell area and utilization
# ------------------------------------------------------------------------------

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set share_target 0.01
set target [expr {round($share_target * $cell_area / $group_area)}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Each macro array is kept out as one box, so the pin channels between its
# columns are kept out too, and placement blockages (the channel mouths) as
# they stand. The halos need no box of their own, because the rows were cut
# back from every macro by its halo at the floorplan and a group must lie
# within one row. MACRO_ROWS_HALO_X and _Y are not read here, since the flow
# unsets them after the floorplan.
set arrays [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {^[^./]+} [$inst getName] unit
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $arrays $unit]} {
    lassign [dict get $arrays $unit] x0 y0 x1 y1
    set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set arrays $unit $edges
}
set keepouts [dict values $arrays]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set row_height 0
set site_width 0
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
if {$row_height == 0} {
  error "spares: the block has no rows"
}

# ------------------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------------------

# A unit's region is the fewest tiles that hold 70% of its placed cells.
# The trackers' cells reach over most of their half of the die, and the
# whole extent would make the dense grid cover nearly all of the core.
set dense_units {u_rank_state u_bank_tracker_a u_bank_tracker_b u_engine_port}
set tile [expr {round(10.8 * $dbu)}]
set region_share 0.7
foreach unit $dense_units {
  set tile_count($unit) [dict create]
  set unit_count($unit) 0
}
foreach inst [$block getInsts] {
  if {[regexp {^([^./]+)[./]} [$inst getName] -> unit] && [info exists unit_count($unit)]} {
    lassign [$inst getLocation] x y
    dict incr tile_count($unit) "[expr {$x / $tile}],[expr {$y / $tile}]"
    incr unit_count($unit)
  }
}
set dense_tiles [dict create]
foreach unit $dense_units {
  if {$unit_count($unit) == 0} {
    error "spares: no placed cell of $unit"
  }
  set taken 0
  set region_tiles($unit) 0
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $tile_count($unit)] {
    if {$taken >= $region_share * $unit_count($unit)} {
      break
    }
    dict lappend dense_tiles $key $unit
    incr taken $count
    incr region_tiles($unit)
  }
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Points lie at half the pitch in both directions. Every other point in
# each direction is on the coarse grid, and the rest are taken only over a
# unit region. A point whose group would leave its row or touch a keep-out
# gets no group.
proc spare_points {pitch width core row_spans row_height site_width keepouts dense_tiles tile} {
  set step [expr {$pitch / 2}]
  set points {}
  for {set j -1} {[$core yMin] + $pitch / 2 + $j * $step < [$core yMax]} {incr j} {
    set y [expr {[$core yMin] + $pitch / 2 + $j * $step}]
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    if {![dict exists $row_spans $row_y]} {
      continue
    }
    for {set i -1} {[$core xMin] + $pitch / 2 + $i * $step < [$core xMax]} {incr i} {
      set x [expr {[$core xMin] + $pitch / 2 + $i * $step}]
      set key "[expr {$x / $tile}],[expr {$row_y / $tile}]"
      set units [expr {[dict exists $dense_tiles $key] ? [dict get $dense_tiles $key] : {}}]
      if {($i % 2 || $j % 2) && ![llength $units]} {
        continue
      }
      set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
      set right [expr {$left + $width}]
      set orient ""
      foreach span [dict get $row_spans $row_y] {
        lassign $span x0 x1 row_orient
        if {$left >= $x0 && $right <= $x1} {
          set orient $row_orient
        }
      }
      if {$orient eq ""} {
        continue
      }
      set clear 1
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $right > $x0 && $row_y < $y1 && $row_y + $row_height > $y0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend points [list $left $row_y $orient $units]
      }
    }
  }
  return $points
}

# The pitch is a whole number of two-row steps, so both grids fall on rows
# and sites, and the one whose count comes nearest the target is taken.
set pitch_step [expr {2 * $row_height}]
set best_pitch 0
set best_miss 0
for {set multiple 20} {$multiple <= 400} {incr multiple} {
  set pitch [expr {$multiple * $pitch_step}]
  set count [llength [spare_points $pitch $group_width $core $row_spans $row_height \
    $site_width $keepouts $dense_tiles $tile]]
  set miss [expr {abs($count - $target)}]
  if {$best_pitch == 0 || $miss <= $best_miss} {
    set best_pitch $pitch
    set best_miss $miss
  }
}
set points [spare_points $best_pitch $group_width $core $row_spans $row_height \
  $site_width $keepouts $dense_tiles $tile]
if {[llength $points] == 0} {
  error "spares: no grid point clear of the macros"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Every input is joined to the group's tie before dont_touch is set, since
# a dont_touch instance refuses new connections. The flops stay free, so
# that the tree builder can pass them.
set report [open $::env(RESULTS_DIR)/spare_groups.txt w]
set group 0
set region_groups [dict create]
foreach point $points {
  lassign $point x y orient units
  set low [odb::dbNet_create $block spare_${group}_low]
  set members {}
  foreach {kind master_name} $kinds {
    set inst [odb::dbInst_create $block $spare_master($kind) spare_${group}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$spare_master($kind) getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
        $iterm connect $low
      }
    }
    lappend members $kind $inst
  }
  foreach {kind inst} $members {
    if {![string match flop_* $kind]} {
      $inst setDoNotTouch 1
    }
  }
  foreach unit [expr {[llength $units] ? $units : "none"}] {
    dict incr region_groups $unit
  }
  puts $report [format "spare_%-4d %9.3f %9.3f %-3s %s" $group \
    [expr {double([lindex $point 0]) / $dbu}] [expr {double($y) / $dbu}] $orient \
    [expr {[llength $units] ? [join $units ,] : "-"}]]
  incr group
}
close $report
global_connect

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set spare_area [expr {$group * $group_area}]
foreach unit $dense_units {
  puts [format "spares: %-16s %5d cells in %3d tiles, %3d groups" $unit $unit_count($unit) \
    $region_tiles($unit) [expr {[dict exists $region_groups $unit] ? [dict get $region_groups $unit] : 0}]]
}
puts [format "spares: %d groups outside the unit regions, pitch %.2f um (%.2f um over the units)" \
  [expr {[dict exists $region_groups none] ? [dict get $region_groups none] : 0}] \
  [expr {double($best_pitch) / $dbu}] [expr {double($best_pitch) / 2 / $dbu}]]
puts [format "spares: utilization %.2f%% of the rows without spares, %.2f%% with them" \
  [expr {100 * $cell_area / $row_area}] [expr {100 * ($cell_area + $spare_area) / $row_area}]]
puts [format "spares: %d groups, %d cells, %.2f um^2, %.2f%% of %.1f um^2 in %d standard cells (target %d groups)" \
  $group [expr {$group * $group_cells}] $spare_area [expr {100 * $spare_area / $cell_area}] \
  $cell_area $cell_count $target]
