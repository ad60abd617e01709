# ==============================================================================
# skew.tcl
# Clock insertion delay, skew and macro lead
# ==============================================================================

# Run one corner a session, because a generated clock's latency mixes
# corners when several are loaded.

source [file join [file dirname [info script]] common.tcl]
set check skew

# METRICS_SCAN_SKEW=1 judges the scan_clk spread of the scan_shift
# constraints in place of the functional tree figures.
set scan_skew [optional_env METRICS_SCAN_SKEW 0]
if {$scan_skew ni {0 1}} {
  abort $check "METRICS_SCAN_SKEW is $scan_skew, not 0 or 1"
}
if {$scan_skew} {
  set check scan-skew
}

set layout [need_file $check METRICS_DEF]
set sdc    [need_file $check METRICS_SDC]
set corner [need_env $check METRICS_CORNER]
if {[lsearch -exact {SS TT FF} $corner] < 0} {
  abort $check "corner $corner is not SS, TT or FF"
}

# ------------------------------------------------------------------------------
# Limits in ps
# ------------------------------------------------------------------------------

set insertion_limit(core_clk) 350
set insertion_limit(ca_clk_a) 350
set insertion_limit(ca_clk_b) 350
set insertion_limit(half_clk) 420
set skew_limit       80
set scan_skew_limit  80
set macro_lead_limit 20
set lead_corner      SS

set macro_clock_pins {fakeregfile_64x64 {rclk wclk} fakeram_256x64 {clk}}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach lib [corner_libs $check $corner] {
  read_liberty $lib
}
read_layout $check $layout

set ::clock_tree_built 1
read_sdc $sdc

# Tree figures are taken without the SDC's derates.
unset_timing_derate

set spef [optional_env METRICS_SPEF ""]
if {$spef ne ""} {
  if {![file readable $spef]} {
    abort $check "METRICS_SPEF $spef cannot be read"
  }
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  set rc_file [optional_env METRICS_RC [platform_dir $check]/setRC.tcl]
  if {![file readable $rc_file]} {
    abort $check "RC settings $rc_file cannot be read"
  }
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement, [file tail $rc_file]"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set sink_pins {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master]} {
    continue
  }
  incr macro_count
  foreach pin_name [dict get $macro_clock_pins $master] {
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {[llength $pin] != 1} {
      abort $check "macro [$inst getName] has no pin $pin_name"
    }
    lappend sink_pins [list $pin macro]
  }
}
if {$macro_count == 0} {
  abort $check "no fakeregfile_64x64 or fakeram_256x64 in $layout"
}
foreach pin [all_registers -clock_pins] {
  lappend sink_pins [list $pin register]
}

# Clock arrival of each sink, by domain. Macro pins come first, because the
# timer counts some of them among the register clock pins.
set unclocked {}
foreach entry $sink_pins {
  lassign $entry pin kind
  set name [get_full_name $pin]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    if {$kind eq "macro"} {
      abort $check "macro clock pin $name has [llength $clocks] clocks"
    }
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  if {$scan_skew && $kind eq "register" && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind gate
  }
  set sink_kind($name) $kind
  set domain [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    abort $check "no clock arrival at $name"
  }
  lappend arrivals($domain,$kind) [list $arrival $name]
  lappend arrivals($domain,all) [list $arrival $name]
}

proc stats {entries} {
  set values [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc latest {entries} {
  return [lindex [lsort -real -index 0 $entries] end 1]
}

proc earliest {entries} {
  return [lindex [lsort -real -index 0 $entries] 0 1]
}

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Each sink belongs to the tree whose clock mux it traces back to through
# buffers, inverters and clock gates.
proc scan_trees {check} {
  set trees [dict create]
  foreach {tree mux} {core_clk core half_clk half ca_clk_a ca_a ca_clk_b ca_b} {
    set output [get_pins -quiet u_clock_reset.u_${mux}_mux.u_mux/Y]
    if {[llength $output] != 1} {
      abort $check "no clock mux output u_clock_reset.u_${mux}_mux.u_mux/Y"
    }
    set drivers [list $output]
    while {[llength $drivers]} {
      set drivers [lassign $drivers driver]
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] != 1} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set trees [get_full_name $load] $tree
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
          lappend drivers {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
      }
    }
  }
  return $trees
}

proc tree_of {trees name} {
  return [expr {[dict exists $trees $name] ? [dict get $trees $name] : "untraced"}]
}

if {$scan_skew} {
  if {![info exists arrivals(scan_clk,all)]} {
    abort $check "no sinks of scan_clk, so $sdc is not the scan_shift constraints"
  }
  set trees [scan_trees $check]
  foreach entry $arrivals(scan_clk,all) {
    set name [lindex $entry 1]
    set tree [tree_of $trees $name]
    lappend scan_arrivals($tree) $entry
    incr scan_count($tree,$sink_kind($name))
    if {$sink_kind($name) eq "register"} {
      lappend scan_registers $entry
    }
  }

  puts "scan clock of $layout at $corner"
  puts "parasitics: $parasitics"
  puts "macro Liberty is typical at every corner; derates removed"
  puts ""
  puts [format "%-10s %7s %7s %7s %9s %9s %9s %7s" tree sinks macros gates "min ps" "mean ps" "max ps" skew]
  foreach tree {core_clk half_clk ca_clk_a ca_clk_b untraced} {
    if {![info exists scan_arrivals($tree)]} {
      if {$tree ne "untraced"} {
        abort $check "no scan_clk sinks behind the $tree mux"
      }
      continue
    }
    lassign [stats $scan_arrivals($tree)] least mean most
    set tree_means($tree) $mean
    puts [format "%-10s %7d %7d %7d %9.1f %9.1f %9.1f %7.1f" $tree [llength $scan_arrivals($tree)] \
      [expr {[info exists scan_count($tree,macro)] ? $scan_count($tree,macro) : 0}] \
      [expr {[info exists scan_count($tree,gate)] ? $scan_count($tree,gate) : 0}] \
      $least $mean $most [expr {$most - $least}]]
  }
  lassign [stats $arrivals(scan_clk,all)] least mean most
  puts [format "%-10s %7d %7s %7s %9.1f %9.1f %9.1f %7.1f" all [llength $arrivals(scan_clk,all)] "" "" \
    $least $mean $most [expr {$most - $least}]]
  foreach name [lsort [array names arrivals *,all]] {
    if {$name ne "scan_clk,all"} {
      puts [format "%-10s %7d (not judged)" [lindex [split $name ,] 0] [llength $arrivals($name)]]
    }
  }
  puts ""

  set earliest [earliest $arrivals(scan_clk,all)]
  set latest [latest $arrivals(scan_clk,all)]
  judge $check [expr {$most - $least <= $scan_skew_limit}] \
    [format "scan_clk spread %.1f ps over all sinks, limit %d (%s on %s to %s on %s)" \
      [expr {$most - $least}] $scan_skew_limit $earliest [tree_of $trees $earliest] \
      $latest [tree_of $trees $latest]]

  if {![info exists scan_registers]} {
    abort $check "no scan_clk registers apart from macros and clock gates"
  }
  lassign [stats $scan_registers] least mean most
  set latest_mean [tcl::mathfunc::max {*}[lmap tree {core_clk half_clk ca_clk_a ca_clk_b} {set tree_means($tree)}]]
  puts [format "  info  registers alone %.1f ps; tree means behind the latest: %s" [expr {$most - $least}] \
    [join [lmap tree {core_clk half_clk ca_clk_a ca_clk_b} \
      {format "%s %.1f" $tree [expr {$latest_mean - $tree_means($tree)}]}] ", "]]
  if {[info exists scan_arrivals(untraced)]} {
    puts "  info  [llength $scan_arrivals(untraced)] sink(s) behind no clock mux, first: [lindex $scan_arrivals(untraced) 0 1]"
  }
  if {[llength $unclocked]} {
    puts "  info  [llength $unclocked] sink(s) with no single clock, first: [lindex $unclocked 0]"
  }
  finish $check "$corner, scan_clk, [llength $arrivals(scan_clk,all)] sinks, parasitics $parasitics"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

puts "clock tree of $layout at $corner"
puts "parasitics: $parasitics"
puts "macro Liberty is typical at every corner; derates removed"
puts ""
puts [format "%-10s %7s %7s %9s %9s %9s %7s %7s" \
  domain sinks macros "min ps" "mean ps" "max ps" skew limit]

foreach domain {core_clk half_clk ca_clk_a ca_clk_b} {
  if {![info exists arrivals($domain,all)]} {
    abort $check "no sinks of $domain"
  }
  lassign [stats $arrivals($domain,all)] least mean most
  set macros [expr {[info exists arrivals($domain,macro)] ? [llength $arrivals($domain,macro)] : 0}]
  set domain_skew [expr {$most - $least}]
  set figures($domain) [list $least $mean $most]
  puts [format "%-10s %7d %7d %9.1f %9.1f %9.1f %7.1f %7d" $domain \
    [llength $arrivals($domain,all)] $macros $least $mean $most $domain_skew $insertion_limit($domain)]
}
set other_domains [lsearch -all -inline -not -regexp [array names arrivals] {^(core_clk|half_clk|ca_clk_a|ca_clk_b),}]
foreach name [lsort $other_domains] {
  if {[string match *,all $name]} {
    puts [format "%-10s %7d (not judged)" [lindex [split $name ,] 0] [llength $arrivals($name)]]
  }
}
puts ""

foreach domain {core_clk half_clk ca_clk_a ca_clk_b} {
  lassign $figures($domain) least mean most
  judge $check [expr {$most <= $insertion_limit($domain)}] \
    [format "%s insertion %.1f ps, limit %d (latest %s)" $domain $most $insertion_limit($domain) [latest $arrivals($domain,all)]]
  judge $check [expr {$most - $least <= $skew_limit}] \
    [format "%s skew %.1f ps, limit %d" $domain [expr {$most - $least}] $skew_limit]
}

set core_and_half [concat $arrivals(core_clk,all) $arrivals(half_clk,all)]
lassign [stats $core_and_half] least mean most
judge $check [expr {$most - $least <= $skew_limit}] \
  [format "core_clk to half_clk skew %.1f ps, limit %d (%s to %s)" [expr {$most - $least}] $skew_limit \
    [earliest $core_and_half] [latest $core_and_half]]

# Macro lead: how far each macro clock pin runs ahead of the mean register
# arrival of its own domain. The limit binds at SS and is shown elsewhere.
set worst_lead -1e9
set worst_pin ""
set macro_pins 0
foreach domain {core_clk half_clk ca_clk_a ca_clk_b} {
  if {![info exists arrivals($domain,macro)]} {
    continue
  }
  if {![info exists arrivals($domain,register)]} {
    abort $check "macros on $domain but no registers to compare them with"
  }
  set register_mean [lindex [stats $arrivals($domain,register)] 1]
  foreach entry $arrivals($domain,macro) {
    incr macro_pins
    set lead [expr {$register_mean - [lindex $entry 0]}]
    if {$lead > $worst_lead} {
      set worst_lead $lead
      set worst_pin "[lindex $entry 1] on $domain"
    }
  }
}
if {$macro_pins == 0} {
  abort $check "no macro clock pin is clocked"
}
set lead_text [format "macro lead %.1f ps over %d pins, limit %d at %s (%s)" \
  $worst_lead $macro_pins $macro_lead_limit $lead_corner $worst_pin]
if {$corner eq $lead_corner} {
  judge $check [expr {$worst_lead <= $macro_lead_limit}] $lead_text
} else {
  puts "  info  $lead_text"
}

if {[llength $unclocked]} {
  puts "  info  [llength $unclocked] sink(s) with no single clock, first: [lindex $unclocked 0]"
}

finish $check "$corner, [llength [array names seen]] sinks, parasitics $parasitics"
