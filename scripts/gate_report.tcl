# ==============================================================================
# gate_report.tcl
# Register clock gates of the final layout by unit
# ==============================================================================

# Run in a router session with FLOW_HOME and these in the environment:
#   GATE_DEF       final DEF
#   GATE_ACTIVITY  the sign-off's workload activity (activity.tcl)
#   GATE_POWER     the sign-off's power by instance (instances.tsv)
#   GATE_EXPECTED  expected saving by unit, or "none"
#   GATE_REPORT    text table written
# A missing or unreadable input fails, and the table is not written.

source [file join [file dirname [info script]] metrics common.tcl]
set check gate-report

set layout   [need_file $check GATE_DEF]
set activity [need_file $check GATE_ACTIVITY]
set power    [need_file $check GATE_POWER]
set expected [need_env $check GATE_EXPECTED]
set output   [need_env $check GATE_REPORT]
if {$expected ne "none" && (![file readable $expected] || [file size $expected] == 0)} {
  abort $check "GATE_EXPECTED $expected cannot be read (the power breakdown writes it; EXPECTED=none leaves the column out)"
}
file delete -force $output

# Top-level units in data-flow order
set units {
  u_ca_capture_a u_ca_capture_b u_ca_decoder_a u_ca_decoder_b u_rank_state
  u_bank_tracker_a u_bank_tracker_b u_mr_image_a u_mr_image_b u_idle_predictor
  u_engine_port u_clock_reset top
}
set rtl_gates    {u_*.u_gate.u_icg u_*_gate.u_icg}
set clock_source u_clock_reset.u_half_gate.u_icg

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc unit_of {name} {
  set head [lindex [split $name .] 0]
  return [expr {$head in $::units && $head ne $name ? $head : "top"}]
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_layout $check $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Registers on a gate's output, through the clock tree's repeaters
proc gate_registers {gate} {
  set registers {}
  set pending [list [pin_net $gate GCLK]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
        lappend registers $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [pin_net $inst Y]
      }
    }
  }
  return $registers
}

set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || $name eq $clock_source} {
    continue
  }
  set rtl 0
  foreach pattern $rtl_gates {
    if {[string match $pattern $name]} {
      set rtl 1
    }
  }
  if {!$rtl} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  abort $check "no register clock gate in $layout"
}

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

# Lines of the form set "::so::activity(instance.PIN)" {toggle_rate duty};
# the loader at the end of the file is not read.
set channel [open $activity]
set line_number 0
set activity_pins 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> pin rate duty]} {
    if {![string is double -strict $duty] || $duty < 0 || $duty > 1} {
      abort $check "$activity line $line_number: duty $duty is not a fraction"
    }
    set duty_of([plain $pin]) $duty
    incr activity_pins
  } elseif {[string match "foreach *" $line]} {
    break
  } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
    abort $check "$activity line $line_number cannot be parsed: [string range $line 0 80]"
  }
}
close $channel
if {$activity_pins == 0} {
  abort $check "$activity holds no activity"
}

set channel [open $power]
set header [split [gets $channel] \t]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
  abort $check "$power has no instance and total_w columns"
}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields $total_column]]} {
    abort $check "$power line $line_number cannot be parsed"
  }
  set power_of([lindex $fields $name_column]) [lindex $fields $total_column]
}
close $channel
if {$line_number < 2} {
  abort $check "$power holds no instance"
}

proc power_mw {inst} {
  global power_of check power
  set name [plain [$inst getName]]
  if {![info exists power_of($name)]} {
    abort $check "$name is not in $power"
  }
  return [expr {1000.0 * $power_of($name)}]
}

# Expected saving in mW by unit, from a table with columns unit and saving_mw
if {$expected ne "none"} {
  set channel [open $expected]
  set header {}
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {$header eq ""} {
      set header $fields
      set unit_column [lsearch -exact $header unit]
      set saving_column [lsearch -exact $header saving_mw]
      if {$unit_column < 0 || $saving_column < 0} {
        abort $check "$expected line $line_number: the header names no unit and saving_mw columns"
      }
      continue
    }
    set unit [lindex $fields $unit_column]
    set saving [lindex $fields $saving_column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $saving]} {
      abort $check "$expected line $line_number cannot be parsed"
    }
    if {$unit ni $units} {
      abort $check "$expected line $line_number: $unit is not a unit of the block"
    }
    if {[info exists saving_of($unit)]} {
      abort $check "$expected line $line_number: a second row for $unit"
    }
    set saving_of($unit) $saving
  }
  close $channel
  if {![array exists saving_of]} {
    abort $check "$expected holds no unit"
  }
}

# ------------------------------------------------------------------------------
# Gates by unit
# ------------------------------------------------------------------------------

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

foreach gate $gates {
  set registers [gate_registers $gate]
  if {[llength $registers] == 0} {
    abort $check "[$gate getName] drives no register"
  }
  set counts [dict create]
  set xs {}
  set ys {}
  set register_mw 0.0
  foreach register $registers {
    dict incr counts [unit_of [$register getName]]
    set box [$register getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set register_mw [expr {$register_mw + [power_mw $register]}]
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set enable [plain [$gate getName]].ENA
  if {![info exists duty_of($enable)]} {
    abort $check "no activity for $enable in $activity"
  }
  foreach {key value} [list count [llength $registers] span $span duty $duty_of($enable)] {
    lappend figure($unit,$key) $value
    lappend figure(all,$key) $value
  }
  foreach {key value} [list registers_mw $register_mw gates_mw [power_mw $gate]] {
    set figure($unit,$key) [expr {([info exists figure($unit,$key)] ? $figure($unit,$key) : 0.0) + $value}]
    set figure(all,$key) [expr {([info exists figure(all,$key)] ? $figure(all,$key) : 0.0) + $value}]
  }
}

set missing {}
foreach unit $units {
  if {[info exists figure($unit,count)] && $expected ne "none" && ![info exists saving_of($unit)]} {
    lappend missing $unit
  }
}
if {[llength $missing]} {
  abort $check "$expected gives no expected saving for [join $missing {, }]"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set row_format   "%-17s %5s %9s %5s %6s %5s %7s %7s %6s %6s %9s %8s %9s"
set group_format "%-17s %5s %9s %-18s %-15s %-13s %9s %8s %9s"
set lines {}
lappend lines "Register clock gates of typhoon_cst by unit"
lappend lines "generated by scripts/gate_report.tcl"
lappend lines ""
lappend lines "layout:    $layout"
lappend lines "activity:  $activity"
lappend lines "power:     $power"
lappend lines "expected:  [expr {$expected eq "none" ? "none given (EXPECTED=none)" : $expected}]"
lappend lines ""
lappend lines [format $group_format "" "" "" "  registers a gate" "    span um" "  enable duty" "registers" "gates" "expected"]
lappend lines [format $row_format unit gates registers min mean max mean max mean max mW mW "saving mW"]
foreach unit [concat $units all] {
  if {![info exists figure($unit,count)]} {
    if {$unit ne "all" && [info exists saving_of($unit)]} {
      lappend lines [format $row_format $unit 0 0 - - - - - - - - - [format %.3f $saving_of($unit)]]
    }
    continue
  }
  set counts $figure($unit,count)
  if {$expected eq "none"} {
    set saving -
  } elseif {$unit eq "all"} {
    set saving [format %.3f [tcl::mathop::+ 0.0 {*}[lmap name [array names saving_of] {set saving_of($name)}]]]
  } else {
    set saving [format %.3f $saving_of($unit)]
  }
  if {$unit eq "all"} {
    lappend lines ""
  }
  lappend lines [format $row_format $unit [llength $counts] [tcl::mathop::+ {*}$counts] \
    [tcl::mathfunc::min {*}$counts] [format %.1f [mean $counts]] [tcl::mathfunc::max {*}$counts] \
    [format %.1f [mean $figure($unit,span)]] [format %.1f [tcl::mathfunc::max {*}$figure($unit,span)]] \
    [format %.3f [mean $figure($unit,duty)]] [format %.3f [tcl::mathfunc::max {*}$figure($unit,duty)]] \
    [format %.3f $figure($unit,registers_mw)] [format %.3f $figure($unit,gates_mw)] $saving]
}
lappend lines ""
lappend lines "A gate's unit is that of most of its registers. Span is the width plus the height"
lappend lines "of the box around the centres of a gate's registers. Enable duty is the fraction"
lappend lines "of the workload for which the gate's ENA pin is high. Power is the sign-off's"
lappend lines "total (internal, switching and leakage) at the workload."

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts ""
puts "PASS $check: [llength $gates] gates, table in $output"
exit 0
