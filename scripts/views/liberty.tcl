# ==============================================================================
# liberty.tcl
# Liberty timing model of the routed block at one corner
# ==============================================================================

foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_LIBS VIEWS_CORNER VIEWS_SDC VIEWS_LIB VIEWS_WORK VIEWS_HELPER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_liberty: $name is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)

# The session holds this corner alone. With several corners loaded, the fast
# model would take the slow corner's clock-to-output and hide hold at the top.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model is written without the input drivers, because the model writer
# adds the clock port's driver to every arc and the top times its own
# drivers.
set in [open $::env(VIEWS_SDC)]
set text [read $in]
close $in

set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
file mkdir $::env(VIEWS_WORK)
set model_sdc [file join $::env(VIEWS_WORK) model_$corner.sdc]
set out [open $model_sdc w]
puts -nonewline $out [join $kept "\n"]
close $out
read_sdc $model_sdc

puts "views_liberty: $corner, $dropped set_driving_cell lines left out"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Port reference registers at this corner
# ------------------------------------------------------------------------------

# The port delays name one register for every corner; its distance from this
# corner's mean arrival is logged.
set ::clock_tree_built 1
source $::env(VIEWS_HELPER)
foreach {match clock name} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  set pin  [get_pins $name]
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set mean [mean_clock_arrival $clock]
  set here [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $rise}]
  puts [format "views_liberty: %s %s reference pin %.1f ps from the mean arrival (%.1f ps)" \
    $corner $clock [expr {$here - $mean}] $mean]
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIB)
if {![file exists $::env(VIEWS_LIB)] || [file size $::env(VIEWS_LIB)] == 0} {
  puts "views_liberty: no model written"
  exit 1
}
puts "views_liberty: wrote $::env(VIEWS_LIB)"
