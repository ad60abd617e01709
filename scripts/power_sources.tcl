# ==============================================================================
# power_sources.tcl
# Supply landing points on the M7 pins, as TOML
# ==============================================================================

# Run with openroad -exit, LAYOUT_DEF and PLATFORM_DIR set. A landing point
# lies on the west wire of each M7 pin pair, over every second M6 strap of
# the same net (10.8 um apart), where the top's M8 is expected to land.

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round(0.064 * $dbu)}]

puts "\[power\]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "power_sources: no net $name"
  }
  set m7 {}
  set m6 {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M7"} {
        lappend m7 [expr {([$wire xMin] + [$wire xMax]) / 2}]
      } elseif {$layer eq "M6"} {
        lappend m6 [expr {([$wire yMin] + [$wire yMax]) / 2}]
      }
    }
  }
  set m7 [lsort -integer -unique $m7]
  set m6 [lsort -integer -unique $m6]
  if {[llength $m7] == 0 || [llength $m6] == 0} {
    error "power_sources: $name has no M7 or no M6 straps"
  }

  set pins {}
  foreach x $m7 {
    if {[llength $pins] == 0 || $x - [lindex $pins end] > $pitch} {
      lappend pins $x
    }
  }
  set points {}
  foreach x $pins {
    foreach y [lmap {y skip} $m6 {set y}] {
      lappend points [format {["M7", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts "# $name: [llength $pins] M7 pins, [llength $points] landing points"
  puts "sources.$name = \[[join $points {, }]\]"
}
