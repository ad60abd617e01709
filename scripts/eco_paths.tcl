# ==============================================================================
# eco_paths.tcl
# Worst paths through the cells of an ECO
# ==============================================================================

# One corner a session. The ECO's registers and the registers it rewired are
# found by name; the script fails when either group is empty.

source [file join [file dirname [info script]] metrics common.tcl]
set check eco-paths

set layout [need_file $check METRICS_DEF]
set sdc    [need_file $check METRICS_SDC]
set spef   [need_file $check METRICS_SPEF]
set corner [need_env $check METRICS_CORNER]

foreach lib [corner_libs $check $corner] {
  read_liberty $lib
}
read_layout $check $layout
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Groups
set flags [get_pins -quiet {u_rank_state.error_flags*/D}]
set flag_outputs [get_pins -quiet {u_rank_state.error_flags*/QN}]
set response [get_pins -quiet {u_engine_port.eng_rsp_data*/D}]
if {[llength $flags] != 8 || [llength $flag_outputs] != 8} {
  abort $check "expected 8 ERR_RANKS flops, found [llength $flags]"
}
if {[llength $response] != 64} {
  abort $check "expected 64 rewired response registers, found [llength $response]"
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps to %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

puts "eco-paths: corner $corner, [file tail $sdc]"
foreach {label selection} [list \
    "into the flags" [list -to $flags] \
    "from the flags" [list -from $flag_outputs] \
    "into the response" [list -to $response]] {
  puts "eco-paths: setup $label: [worst max {*}$selection]"
  puts "eco-paths: hold $label: [worst min {*}$selection]"
}

report_checks -path_delay max -to $response -format full_clock_expanded -digits 1
report_checks -path_delay min -to $flags -format full_clock_expanded -digits 1
