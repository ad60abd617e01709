# ==============================================================================
# sdc.tcl
# Stand-alone SDC of one mode for the routed block
# ==============================================================================

foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_LIBS VIEWS_CORNER VIEWS_MODE VIEWS_MODE_SDC VIEWS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_sdc: $name is not set"
    exit 1
  }
}

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)

set in [open $::env(VIEWS_MODE_SDC)]
set text [read $in]
close $in

# ------------------------------------------------------------------------------
# Port delays against a register's clock pin
# ------------------------------------------------------------------------------

# Each port budget of the mode counts from the mean arrival of its clock at
# the registers, which the sign-off helper finds in the session. Here the
# register nearest that mean is written out by name, so that the file needs
# no helper and the delays keep their meaning on this layout.
set notes {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    puts "views_sdc: at_mean_arrival $clock gave no register ($words)"
    exit 1
  }
  set pin  [lindex $words 3]
  set name [get_full_name $pin]
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set mean [mean_clock_arrival $clock]
  set here [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $rise}]
  set literal "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
  set text [string map [list $call $literal] $text]
  lappend notes [format "#   %-9s %-52s mean %6.1f ps, pin %6.1f ps" $clock $name $mean $here]
  puts [format "views_sdc: %s %s reference %s, mean arrival %.1f ps, pin %.1f ps" \
    $::env(VIEWS_MODE) $clock $name $mean $here]
}

# ------------------------------------------------------------------------------
# Routed form
# ------------------------------------------------------------------------------

# The clock tree is built, so the clocks are propagated without the flow's
# switch, and the helper is no longer sourced.
regsub {^# =+\n#[^\n]*\n#[^\n]*\n# =+\n\n} $text {} text
regsub -all -line {^#[^\n]*clock_tree_built[^\n]*\n} $text {} text
regsub -all {if \{\[info exists ::clock_tree_built\][^\n]*\{\s*\n\s*(set_propagated_clock[^\n]*)\n\}} $text {\1} text
regsub -all -line {^[ \t]*source[ \t]+\S*sdc\.tcl[ \t]*\n\n?} $text {} text

foreach pattern {{^\s*(source|read_sdc|include)\s} {at_mean_arrival|mean_clock_arrival|clock_tree_built}} {
  if {[regexp -line "^.*($pattern).*$" $text line]} {
    puts "views_sdc: left in the $::env(VIEWS_MODE) view: $line"
    exit 1
  }
}

set top  [[ord::get_db_block] getName]
set file [file tail $::env(VIEWS_SDC)]
set rule [string repeat = 76]

set header [list \
  "# $rule" \
  "# $file" \
  "# Constraints of $top in $::env(VIEWS_MODE) mode, routed layout" \
  "# $rule" \
  "" \
  "# Written by the view flow from the project's $::env(VIEWS_MODE) constraints for this" \
  "# layout. Clocks are propagated and the file reads no other file." \
  "#" \
  "# Port delays count from the arrival of their clock at the block's" \
  "# registers, as in the project's constraints. Each such delay is written" \
  "# with -reference_pin, the clock pin of the register whose arrival at" \
  "# $::env(VIEWS_CORNER) lies nearest the mean arrival of all the clock's registers:" \
  {*}$notes \
  "# The pin is the same at every corner, so at TT and FF the delays count" \
  "# from that register rather than from each corner's own mean." \
  ""]

set out [open $::env(VIEWS_SDC) w]
puts $out [join $header "\n"]
puts -nonewline $out $text
close $out
puts "views_sdc: wrote $::env(VIEWS_SDC)"
