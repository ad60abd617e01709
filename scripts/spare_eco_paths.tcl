# ==============================================================================
# spare_eco_paths.tcl
# Worst paths through the spare cells of the metal-only ECO
# ==============================================================================

# One corner a session. On the 2.0 layout (METRICS_BEFORE=1) only the lanes
# are reported, for comparison. Every group must be found.

source [file join [file dirname [info script]] metrics common.tcl]
set check spare-eco-paths

set layout [need_file $check METRICS_DEF]
set sdc    [need_file $check METRICS_SDC]
set spef   [need_file $check METRICS_SPEF]
set corner [need_env $check METRICS_CORNER]
set before [expr {[info exists ::env(METRICS_BEFORE)] && $::env(METRICS_BEFORE) eq "1"}]

foreach lib [corner_libs $check $corner] {
  read_liberty $lib
}
read_layout $check $layout
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# $pattern selects, and the optional $exact (a regular expression on the
# full name) narrows where brackets stand in the name.
proc group {label pattern count {exact ""}} {
  set pins {}
  foreach pin [get_pins -quiet $pattern] {
    if {$exact eq "" || [regexp $exact [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != $count} {
    abort $::check "expected $count pins for $label ($pattern), found [llength $pins]"
  }
  return $pins
}

# Groups
set lanes [group lanes {u_idle_predictor.arrival_valid*/D} 8]
set enable [group "pred_enable" {u_engine_port.pred_enable*/QN} 1]
set flags [group "ERR_RANKS flags" {u_rank_state.error_flags*/QN} 8]
set groups [list "into the lanes" [list -to $lanes] "from pred_enable" [list -from $enable]]
if {!$before} {
  set flop_name [need_env $check METRICS_SPARE_FLOP]
  set flop_in [group "the pred_err_stop flop" "$flop_name/D" 1]
  set flop_out [group "the pred_err_stop flop" "$flop_name/QN" 1]
  set response [group "the CTRL response bit" {u_engine_port.eng_rsp_data*/D} 1 {eng_rsp_data\\?\[2\\?\]}]
  lappend groups "into pred_err_stop" [list -to $flop_in] "from pred_err_stop" [list -from $flop_out] \
    "from the flags to the lanes" [list -from $flags -to $lanes] "into the CTRL response bit" [list -to $response]
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps, %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set layout_name [expr {$before ? "2.0" : "2.1"}]
puts "spare-eco-paths: $layout_name, corner $corner, [file tail $sdc]"
foreach {label selection} $groups {
  puts "spare-eco-paths: $layout_name $corner [file rootname [file tail $sdc]] setup $label: [worst max {*}$selection]"
  puts "spare-eco-paths: $layout_name $corner [file rootname [file tail $sdc]] hold $label: [worst min {*}$selection]"
}
