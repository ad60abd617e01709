# ==============================================================================
# shift_hold_compare.tcl
# Shift-mode hold at the fast corner under one constraint file
# ==============================================================================

# Run once with the flow's shift constraints and once with the sign-off's,
# on a database before detailed routing. The sign-off's file holds scan_en
# at 1 on its port, which shuts every gate's clock in this timer, so the
# registers behind gates show up as unclocked.

proc fail {message} {
  puts "FAIL shift-hold: $message"
  exit 1
}

foreach name {SHIFT_ODB SHIFT_SDC SHIFT_LIBS SHIFT_RC SHIFT_LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(SHIFT_ODB) $::env(SHIFT_SDC) $::env(SHIFT_RC)] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
if {[llength $::env(SHIFT_LIBS)] == 0} {
  fail "no fast-corner Liberty"
}

foreach lib $::env(SHIFT_LIBS) {
  read_liberty $lib
}
read_db $::env(SHIFT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(SHIFT_RC)
estimate_parasitics -placement

# Register clock pins with no clock
set registers 0
set unclocked 0
set kinds [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  incr registers
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
    set name [get_full_name $cell]
    set kind [expr {[regexp {^(spare|scan_lockup)_} $name -> prefix] ? $prefix : "other"}]
    dict incr kinds $kind
  }
}
if {$registers == 0} {
  fail "no register clock pins in $::env(SHIFT_ODB)"
}

set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![string is double -strict $worst]} {
  fail "no hold slack"
}
set paths [find_timing_paths -path_delay min -group_path_count 1]
set endpoint [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "none"}]
puts [format "shift-hold: %-8s worst hold %7.1f ps at %s, %d of %d register clock pins unclocked" \
  $::env(SHIFT_LABEL) $worst $endpoint $unclocked $registers]
foreach {kind count} $kinds {
  puts [format "shift-hold: %-8s unclocked %-11s %d" $::env(SHIFT_LABEL) $kind $count]
}
puts "PASS shift-hold: $::env(SHIFT_LABEL)"
