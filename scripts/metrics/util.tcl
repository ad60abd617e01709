# ==============================================================================
# util.tcl
# Core utilization of a placed or routed layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set check util

set layout [need_file $check METRICS_DEF]
# The specification sets the starting utilization: the floorplan's, with the
# synthesized cells and the macros over the core. Scan cells, the clock
# trees and repair add to it later; the sign-off reports the routed figure.
set target 52.0
set tolerance 1.0

read_layout $check $layout
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_area [um2 [expr {double([$core dx]) * [$core dy]}]]
if {$core_area <= 0} {
  abort $check "$layout has no core area"
}

# ------------------------------------------------------------------------------
# Cell areas by kind
# ------------------------------------------------------------------------------

foreach kind {logic tap macro fill} {
  set count($kind) 0
  set area($kind) 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[is_physical_only $master]} {
    set kind fill
  } elseif {[$master isCore]} {
    set kind logic
  } else {
    abort $check "[$inst getName] is a $name of class [$master getType]"
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]}]
}
if {$count(logic) == 0} {
  abort $check "$layout has no standard cells"
}
# At the floorplan the standard cells are not placed yet.

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set used [expr {$area(logic) + $area(tap) + $area(macro)}]
set utilization [expr {100.0 * $used / $core_area}]

puts "utilization of $layout (fill and decap cells not counted)"
puts [format "%-16s %8s %12s %8s" kind cells "area um2" "core %"]
foreach kind {logic tap macro} label {"standard cells" "tap cells" "macros"} {
  puts [format "%-16s %8d %12.1f %8.2f" $label $count($kind) $area($kind) [expr {100.0 * $area($kind) / $core_area}]]
}
puts [format "%-16s %8s %12.1f %8.2f" total "" $used $utilization]
puts [format "%-16s %8s %12.1f" core "" $core_area]
puts ""

judge $check [expr {abs($utilization - $target) <= $tolerance}] \
  [format "starting utilization %.2f%%, target %.0f%% within %.0f point" $utilization $target $tolerance]
finish $check [format "%.2f%% of the core" $utilization]
