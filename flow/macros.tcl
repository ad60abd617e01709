# ==============================================================================
# macros.tcl
# Macro arrays, MR macros and channel keep-outs
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(MACRO_CHANNEL)
set grid [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]

# Core edges
# The floorplan's core, before its rows were snapped to whole sites and rows.
set die [$block getDieArea]
set margin $::env(FLOORPLAN_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr {double([$die xMax]) / $dbu - $margin}]
set core_top [expr {double([$die yMax]) / $dbu - $margin}]

proc find_macros {block master_name prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp "^${prefix}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-60s %-3s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# Array order
# Two kinds of four (bank table, histogram) go in two rows, the macro index
# (rank[1:0]) counts from the outer edge. Names are sorted by their text with
# the indices taken out, then by the indices.
proc array_order {insts} {
  set keyed {}
  foreach inst $insts {
    set name [$inst getName]
    regsub -all {[0-9]+} $name {#} kind
    set indices [regexp -all -inline {[0-9]+} $name]
    lappend keyed [list $kind [join [lmap i $indices {format %06d $i}] .] $inst]
  }
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -index 0 $keyed]
  set kinds [lsort -unique [lmap entry $keyed {lindex $entry 0}]]
  if {[llength $insts] != 8 || [llength $kinds] != 2} {
    puts "macros: [llength $insts] macros of [llength $kinds] kinds, placed in name order"
  }
  return [lmap entry $keyed {lindex $entry 2}]
}

# Two-port arrays
set regfile_master [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [expr {double([$regfile_master getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master getHeight]) / $dbu}]
set stack_pitch [expr {ceil(($regfile_height + $::env(MACRO_STACK_SPACING)) / $grid - 1e-9) * $grid}]
set pair_width [expr {2 * $regfile_width + $channel}]
set array_width [expr {2 * $pair_width}]
set array_y [expr {$core_top - $stack_pitch - $regfile_height}]
set column_x [list 0.0 [expr {$regfile_width + $channel}] $pair_width \
  [expr {$pair_width + $regfile_width + $channel}]]
set column_orient {MY R0 MY R0}

foreach side {a b} {
  set insts [array_order [find_macros $block fakeregfile_64x64 u_bank_tracker_$side]]
  if {[llength $insts] != 8} {
    error "macros: u_bank_tracker_$side holds [llength $insts] fakeregfile_64x64, expected 8"
  }
  set array_x [expr {$side eq "a" ? $core_left : $core_right - $array_width}]
  foreach inst $insts slot {0 1 2 3 4 5 6 7} {
    set row [expr {$slot / 4}]
    set index [expr {$slot % 4}]
    set column [expr {$side eq "a" ? $index : 3 - $index}]
    put_macro $inst [expr {$array_x + [lindex $column_x $column]}] \
      [expr {$array_y + $row * $stack_pitch}] [lindex $column_orient $column]
  }
}

# MR macros
# Each sits in the south corner of its outer edge with its pins facing the
# core, raised onto the first M4 track above the core edge.
set mr_master [[ord::get_db] findMaster fakeram_256x64]
set mr_width [expr {double([$mr_master getWidth]) / $dbu}]
set mr_y [expr {ceil($core_bottom / $grid - 1e-9) * $grid}]
foreach side {a b} {
  set insts [find_macros $block fakeram_256x64 u_mr_image_$side]
  if {[llength $insts] != 1} {
    error "macros: u_mr_image_$side holds [llength $insts] fakeram_256x64, expected 1"
  }
  if {$side eq "a"} {
    put_macro [lindex $insts 0] $core_left $mr_y MY
  } else {
    put_macro [lindex $insts 0] [expr {$core_right - $mr_width}] $mr_y R0
  }
}

# Channel mouths
# Soft blockages below each pin channel keep the placer from packing logic
# where the channel's wires fan out; buffers may still go there.
set depth $::env(CHANNEL_MOUTH_DEPTH)
foreach array_x [list $core_left [expr {$core_right - $array_width}]] {
  foreach pair {0 1} {
    set x0 [expr {$array_x + $pair * $pair_width + $regfile_width}]
    set x1 [expr {$x0 + $channel}]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x0 * $dbu)}] [expr {round(($array_y - $depth) * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($array_y * $dbu)}]]
    $blockage setSoft
  }
}
