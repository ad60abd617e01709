# ==============================================================================
# floorplan.tcl
# Block outline from the synthesized cell area
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Each plain flop that the scan swap replaces after the floorplan is counted
# at its scan twin's size, so that the core holds the netlist as placed at
# FLOORPLAN_UTILIZATION.
set cell_area 0.0
set regfile_height 0.0
set scan_twins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_([LRS]L?)$} [$master getName] -> edge drive vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "floorplan: no scan twin for [$master getName]"
    }
    set master $twin
    incr scan_twins
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set cell_area [expr {$cell_area + $width * $height}]
  if {[$master getName] eq "fakeregfile_64x64"} {
    set regfile_height $height
  }
}
if {$regfile_height == 0.0} {
  error "floorplan: no fakeregfile_64x64 instance in the netlist"
}

# Snap grid
# Macro origins sit on the M4 pitch, so that their M4 pins stay on track.
# Stacked macros keep MACRO_STACK_SPACING between their M4 obstructions,
# which count as wide metal.
set grid [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set stack_pitch [expr {ceil(($regfile_height + $::env(MACRO_STACK_SPACING)) / $grid - 1e-9) * $grid}]
set array_height [expr {$stack_pitch + $regfile_height}]

# Outline
# The die is width:height FLOORPLAN_ASPECT, the core sits FLOORPLAN_MARGIN
# inside it (two rows, ten sites), and the core holds the cells at
# FLOORPLAN_UTILIZATION. The core top is chosen so that the arrays, flush
# with it, start on the grid.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {(-$margin * ($aspect - 1) * 2 +
  sqrt(4 * $margin * $margin * ($aspect - 1) * ($aspect - 1) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_top [expr {$grid * round(($core_height + $margin - $array_height) / $grid) + $array_height}]
set height [expr {$core_top + $margin}]
set core_width [expr {$core_area / ($core_top - $margin)}]
set width [expr {0.054 * round(($core_width + 2 * $margin) / 0.054)}]

set die [format "0 0 %.3f %.3f" $width $height]
set core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] $core_top]
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
puts [format "floorplan: %d flops at their scan size, cells and macros %.1f um2, die %.3f x %.3f um, core %s, utilization %.2f%%" \
  $scan_twins $cell_area $width $height $core [expr {100.0 * $cell_area / (($width - 2 * $margin) * ($core_top - $margin))}]]
