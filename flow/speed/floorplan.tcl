# ==============================================================================
# floorplan.tcl
# Release 1.0 outline for the speed grade
# ==============================================================================

# The cell area and the utilization that it would give are printed as for
# 1.0, then the die and core are set to the 1.0 values, so that the pins
# and the M7 landing points stay where the top expects them.
source $::env(TYPHOON_FLOW)/floorplan.tcl

set ::env(DIE_AREA) $::env(TYPHOON_DIE_AREA)
set ::env(CORE_AREA) $::env(TYPHOON_CORE_AREA)
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: release 1.0 outline, die %s, core %s, starting utilization %.2f%%" \
  $::env(DIE_AREA) $::env(CORE_AREA) [expr {100.0 * $cell_area / $core_area}]]
