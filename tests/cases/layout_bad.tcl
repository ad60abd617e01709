# ==============================================================================
# layout_bad.tcl
# Placed layout with one planted fault per check section
# ==============================================================================

# Reads LAYOUT_DEF and writes BAD_DEF with these faults: an array macro
# turned to R0 (macros), two bus pins swapped (pins), a scan input cut
# (scan), a reserved M7 track unblocked and a VDD strap on another one
# (m7_reservation).

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]

# Macro orientation
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}

# Pin order
set first [lindex [[$block findBTerm "ca_a_word\[4\]"] getBPins] 0]
set second [lindex [[$block findBTerm "ca_a_word\[5\]"] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first {*}$second_shape
odb::dbBox_create $second {*}$first_shape

# Scan input
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# M7 reservation
set tracks [[$block findTrackGrid $m7] getGridX]
set freed [lindex $tracks 300]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && ([$box xMin] + [$box xMax]) / 2 == $freed} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}
set strap [lindex $tracks 600]
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
odb::dbSBox_create $swire $m7 [expr {$strap - 16}] [$die yMin] [expr {$strap + 16}] [$die yMax] STRIPE

write_def $::env(BAD_DEF)
