# ==============================================================================
# layout_picture.tcl
# Layout picture of the block for the README
# ==============================================================================

# Run as QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit with PICTURE_DEF
# (a placed or routed DEF), PICTURE_PNG and PLATFORM_DIR set, and optionally
# PICTURE_WIDTH in pixels (default 600).

foreach name {PICTURE_DEF PICTURE_PNG PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "layout_picture: $name is not set"
    exit 1
  }
}
if {![file readable $::env(PICTURE_DEF)]} {
  puts "layout_picture: $::env(PICTURE_DEF) cannot be read"
  exit 1
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 600}]

# Design
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# View
# At this size the signal wiring fills every pixel, so only the M7 supply
# pins show as wires. Standard cells, the 18 macros and the M7 blockages
# over the reserved tracks are drawn with them.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Heat Maps/*" visible false

# Image
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {double([$die dx]) / $dbu / $width}]
save_image -resolution $resolution -area [list 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] $::env(PICTURE_PNG)
puts "layout_picture: $::env(PICTURE_PNG), $width px wide, from $::env(PICTURE_DEF)"
