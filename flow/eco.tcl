# ==============================================================================
# eco.tcl
# Timing repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Settings
# One pass times one mode. Databases are named as in the flow's results
# folder, and margins are in ps.
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set input [setting ECO_INPUT 5_route]
set output [setting ECO_OUTPUT 6_1_fill]
set sdc [setting ECO_SDC $::env(TYPHOON_SDC_FILE)]
set hold_margin [setting ECO_HOLD_MARGIN 5]
set hold_options [setting ECO_HOLD_OPTIONS ""]
set setup_margin [setting ECO_SETUP_MARGIN 0]
set port_margin [setting ECO_PORT_HOLD_MARGIN ""]

# Design
# The database is read without the flow's constraints, so that one mode's
# file stands alone.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input.odb
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
puts "eco: $input with [file tail $sdc], into $output"

# The extracted wires are written and read back, because extract_parasitics
# alone leaves the fast corner unannotated, which showed hold misses of up
# to 43 ps that the corners timed one by one do not have.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc summary {label} {
  puts [format "eco: %s setup %.2f ps, hold %.2f ps, setup tns %.1f ps" $label \
    [slack max] [slack min] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

extract ${output}_before
summary before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Critical endpoints
# A functional pass can list the endpoints near a setup miss
# (ECO_WRITE_CRITICAL), for a later pass in another mode to read
# (ECO_KEEP_CRITICAL).
set critical_slack [setting ECO_CRITICAL_SLACK 300]
if {[setting ECO_WRITE_CRITICAL ""] ne ""} {
  set channel [open $::env(ECO_WRITE_CRITICAL) w]
  foreach path [find_timing_paths -path_delay max -slack_max $critical_slack \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    puts $channel [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $channel
}

# Hold padding that another mode's setup cannot pay for
# Each endpoint that misses hold here but lies on the other mode's critical
# list, with less setup slack there than the padding plus 50 ps, is left
# out of this session's hold repair by a hold false path. The false paths
# steer the repair only and are not written out.
set steered 0
if {[setting ECO_KEEP_CRITICAL ""] ne ""} {
  set critical [dict create]
  set channel [open $::env(ECO_KEEP_CRITICAL)]
  while {[gets $channel line] >= 0} {
    dict set critical [lindex $line 0] [lindex $line 1]
  }
  close $channel
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set padding [expr {$hold_margin - [get_property $path slack]}]
    if {[dict exists $critical $name] && [dict get $critical $name] < $padding + 50} {
      set_false_path -hold -to [get_property $path endpoint]
      incr steered
    }
  }
  puts "eco: $steered hold endpoints left alone for the other mode's setup,\
    [dict size $critical] critical there"
}

# Hold from the input ports alone
# The sign-off times the input ports against a register that it picks near
# the mean clock arrival on its own parasitics. In scan_shift that pick and
# the extraction left port paths 9.9 ps below the flow's view, so a pass with
# ECO_PORT_HOLD_MARGIN set repairs only the paths from the ports, to that
# margin. The false paths from the registers steer the repair only.
if {$port_margin ne ""} {
  set_false_path -hold -from [all_registers]
  set hold_margin $port_margin
  incr steered
  puts [format "eco: paths from the input ports alone, hold margin %s ps, worst %.2f ps" \
    $hold_margin [slack min]]
}

# A steered session's constraints hold its false paths, so the mode's own
# file is copied in their place.
proc write_constraints {output steered} {
  if {$steered} {
    file copy -force $::sdc $::env(RESULTS_DIR)/$output.sdc
  } else {
    orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
  }
}

if {[slack min] >= $hold_margin && [slack max] >= $setup_margin} {
  puts "eco: nothing to repair"
  if {$input ne $output} {
    file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$output.odb
    write_constraints $output $steered
  }
  exit 0
}

# Repair
# Fillers come out first so that new cells find room. Nets whose pins are
# added or moved lose their wires and are routed again.
remove_fillers
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
set slews_before [sta::max_slew_violation_count]
if {[slack max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
if {[slack min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options -verbose
}

# The hold repair does not judge slew, and a small hold buffer in front of
# a macro's data pin missed the slew limit at sign-off. Slew violations that
# the repair added are mended, and hold is repaired again for what that
# takes back.
set slews [sta::max_slew_violation_count]
puts "eco: $slews pins over their maximum slew, $slews_before before the repair"
if {$slews > $slews_before} {
  report_check_types -max_slew -violators
  repair_design -verbose
  if {[slack min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options -verbose
  }
  puts "eco: [sta::max_slew_violation_count] pins over their maximum slew after repair_design"
}
detailed_placement

set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets lose their wires"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract ${output}_after
summary after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/$output.odb
write_constraints $output $steered
