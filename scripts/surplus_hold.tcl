# ==============================================================================
# surplus_hold.tcl
# Hold slack of macro-input hold cells' endpoints
# ==============================================================================

source [file join [file dirname [info script]] metrics common.tcl]
set check surplus-hold

set layout [need_file $check METRICS_DEF]
set sdc    [need_file $check METRICS_SDC]
set spef   [need_file $check METRICS_SPEF]
set corner [need_env $check METRICS_CORNER]
set step   [need_env $check SURPLUS_HOLD_STEP]
if {$step ni {full kept}} {
  abort $check "SURPLUS_HOLD_STEP is $step, not full or kept"
}

proc read_names {check variable} {
  set path [need_file $check $variable]
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $handle
  return $names
}

set cells [read_names $check SURPLUS_HOLD_CELLS]
set kept {}
if {$step eq "kept"} {
  set kept [read_names $check SURPLUS_HOLD_KEEP]
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach lib [corner_libs $check $corner] {
  read_liberty $lib
}
read_layout $check $layout
set ::clock_tree_built 1
read_sdc $sdc
if {[catch {read_spef $spef} message]} {
  abort $check "$spef cannot be read as SPEF: $message"
}

set block [ord::get_db_block]
puts "surplus_hold: session\t$step\t$corner\t[file tail $sdc]"

# ------------------------------------------------------------------------------
# Endpoints of each cell
# ------------------------------------------------------------------------------

# Forward through combinational logic to the pins of macros and sequential
# cells, as the hold script walks a cell's loads, but without its cone limit.
proc is_endpoint_master {master} {
  global macro_masters
  if {[lsearch -exact $macro_masters $master] >= 0} {
    return macro
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    return register
  }
  return ""
}

proc cone {cell} {
  set endpoints {}
  set ports {}
  set visited {}
  set pending [get_nets -quiet -of_objects [get_pins -quiet $cell/Y]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend ports [get_full_name $port]
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      set master [get_property $load ref_name]
      set kind [is_endpoint_master $master]
      if {$kind ne ""} {
        lappend endpoints [list $pin $kind [get_full_name $load]]
        continue
      }
      foreach output [get_pins -quiet -of_objects $load -filter "direction == output"] {
        lappend pending {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return [list $endpoints $ports]
}

set endpoints [dict create]
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    abort $check "hold cell $name is not in $layout"
  }
  set master [$inst getMaster]
  foreach pin {A Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      abort $check "hold cell $name ([$master getName]) has no net on pin $pin"
    }
  }
  set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
  puts [format "surplus_hold: cell\t%s\t%s\t%.6f" $name [$master getName] $area]
  lassign [cone $name] reached ports
  if {[llength $reached] == 0} {
    abort $check "hold cell $name reaches no macro or sequential pin"
  }
  foreach entry $reached {
    lassign $entry pin kind owner
    puts "surplus_hold: reach\t$name\t[get_full_name $pin]\t$kind\t$owner"
    dict set endpoints [get_full_name $pin] $pin
  }
  foreach port $ports {
    puts "surplus_hold: port\t$name\t$port"
  }
}

# ------------------------------------------------------------------------------
# Hold slack
# ------------------------------------------------------------------------------

# Pins are kept as objects, because brackets in a name are a pattern to
# get_pins.
proc report_slacks {state} {
  global endpoints
  dict for {name pin} $endpoints {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      set slack untimed
    } else {
      set slack [format %.4f $slack]
    }
    puts "surplus_hold: slack\t$state\t$name\t$slack"
  }
}

# Each cell's loads go onto its input net and the cell and its output net
# are deleted. The input net keeps its own extracted wire, and the loads
# join it without the wire that they had, so the removed state is, if
# anything, faster than a rerouted one.
proc take_out {name} {
  global block check
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    abort $check "hold cell $name drives a port, so it cannot be taken out"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      odb::dbITerm_connect $iterm $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

if {$step eq "full"} {
  report_slacks placed
}

set removed 0
foreach name $cells {
  if {[lsearch -exact $kept $name] >= 0} {
    puts "surplus_hold: kept\t$name"
    continue
  }
  take_out $name
  incr removed
}
foreach name $kept {
  if {[lsearch -exact $cells $name] < 0} {
    abort $check "kept cell $name is not among the macro-input cells"
  }
}
report_slacks [expr {$step eq "full" ? "removed" : "kept"}]

puts "surplus_hold: done, $step, [llength $cells] cells, $removed taken out, [dict size $endpoints] endpoints"
exit 0
