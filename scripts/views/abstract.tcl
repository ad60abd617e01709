# ==============================================================================
# abstract.tcl
# LEF abstract and supply netlist of the routed block
# ==============================================================================

foreach name {VIEWS_ODB VIEWS_LEF VIEWS_PG_NETLIST VIEWS_M7_PHASE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

set m7      [$tech findLayer M7]
set tracks  [[$block findTrackGrid $m7] getGridX]
set phase   $::env(VIEWS_M7_PHASE)
set half    [expr {[$m7 getWidth] / 2}]

# The reserved set is read back from the routing obstructions of the layout
# and must be exactly every third track from the plan's phase.
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  lappend obstructed [expr {([$box xMin] + [$box xMax]) / 2}]
}
set reserved {}
set index 0
foreach x $tracks {
  if {$index % 3 == $phase} { lappend reserved $x }
  incr index
}
if {[lsort -integer $obstructed] ne $reserved} {
  puts "views: the M7 obstructions ([llength $obstructed]) are not the reserved tracks\
    k mod 3 = $phase ([llength $reserved])"
  exit 1
}

# A reserved track is open for a wire of the top plus one spacing on each
# side, so the top's router may use it next to the block's own tracks.
set open [expr {$half + [$m7 getSpacing]}]

# Own M7 metal must lie off every opening.
set first  [lindex $reserved 0]
set period [expr {[lindex $reserved 1] - $first}]
proc opening_hit {low high} {
  upvar #0 first first period period open open reserved reserved
  set from [expr {max(0, ($low - $open - $first) / $period)}]
  set to   [expr {min([llength $reserved] - 1, ($high + $open - $first) / $period + 1)}]
  for {set i $from} {$i <= $to} {incr i} {
    set x [lindex $reserved $i]
    if {$low < $x + $open && $high > $x - $open} { return $x }
  }
  return ""
}

set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
set m7_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
      incr m7_shapes
      set hit [opening_hit [$shape xMin] [$shape xMax]]
      if {$hit ne ""} {
        puts "views: [$net getName] has M7 metal on the reserved track at x = $hit"
        exit 1
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      incr m7_shapes
      set hit [opening_hit [$box xMin] [$box xMax]]
      if {$hit ne ""} {
        puts "views: [$net getName] has an M7 strap on the reserved track at x = $hit"
        exit 1
      }
    }
  }
}

# ------------------------------------------------------------------------------
# M7 obstructions of the abstract
# ------------------------------------------------------------------------------

# One stripe between each pair of openings, less the supply pins.
set pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc subtract {rect cut} {
  lassign $rect x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} { return [list $rect] }
  set pieces {}
  if {$cx1 > $x1} { lappend pieces [list $x1 $y1 $cx1 $y2] }
  if {$cx2 < $x2} { lappend pieces [list $cx2 $y1 $x2 $y2] }
  set left  [expr {max($x1, $cx1)}]
  set right [expr {min($x2, $cx2)}]
  if {$cy1 > $y1} { lappend pieces [list $left $y1 $right $cy1] }
  if {$cy2 < $y2} { lappend pieces [list $left $cy2 $right $y2] }
  return $pieces
}

set edges [list [$die xMin]]
foreach x $reserved { lappend edges [expr {$x - $open}] [expr {$x + $open}] }
lappend edges [$die xMax]

set stripes {}
foreach {left right} $edges {
  set left  [expr {max($left, [$die xMin])}]
  set right [expr {min($right, [$die xMax])}]
  if {$right > $left} { lappend stripes [list $left [$die yMin] $right [$die yMax]] }
}

set obstructions {}
foreach stripe $stripes {
  set pieces [list $stripe]
  foreach pin $pins {
    set rest {}
    foreach piece $pieces { lappend rest {*}[subtract $piece $pin] }
    set pieces $rest
  }
  lappend obstructions {*}$pieces
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

# The abstract writer covers every layer in use with one rectangle over the
# die, M7 included. The M7 rectangle is replaced by the stripes above, so
# that the reserved tracks stay open.
set draft $::env(VIEWS_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft

set dbu [$block getDbUnitsPerMicron]
set rects {}
foreach rect $obstructions {
  lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { expr {double($value) / $dbu} }]]
}

set in [open $draft]
set lines [split [read $in] "\n"]
close $in

set out [open $::env(VIEWS_LEF) w]
set section ""
set layer ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
  if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq "M7"} {
      puts $out $line
      puts $out [join $rects "\n"]
      incr replaced
      continue
    }
  }
  if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} { set section ""; set layer "" }
  if {$section eq "obs" && $layer eq "M7" && [regexp {^\s*RECT\s} $line]} continue
  puts $out $line
}
close $out
file delete $draft

if {$replaced != 1} {
  puts "views: the abstract has $replaced M7 obstruction groups, not one"
  exit 1
}

set supply_pins [llength $pins]
puts "views: M7 tracks [llength $tracks], reserved [llength $reserved] (k mod 3 = $phase),\
  open [format %.3f [expr {2.0 * $open / $dbu}]] um each"
puts "views: M7 own metal shapes $m7_shapes, none on a reserved opening"
puts "views: M7 supply pins $supply_pins, obstruction rectangles [llength $obstructions]"
puts "views: wrote $::env(VIEWS_LEF)"

# ------------------------------------------------------------------------------
# Netlist with supply pins
# ------------------------------------------------------------------------------

# Fill cells hold no devices and have no subcircuit in the kit's CDL, so LVS
# takes the netlist without them. Tap and decap cells stay.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} { lappend fill_masters [$master getName] }
  }
}
write_verilog -include_pwr_gnd -remove_cells $fill_masters $::env(VIEWS_PG_NETLIST)
puts "views: wrote $::env(VIEWS_PG_NETLIST) without [llength $fill_masters] fill masters"
