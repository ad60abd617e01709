# ==============================================================================
# gate_check.tcl
# Register clock gates of a placed design
# ==============================================================================

# Run in a router session with GATE_DEF (a placed or later DEF) and FLOW_HOME
# in the environment. Every section prints one PASS or FAIL line. An input
# that cannot be read, or a design without register clock gates, fails.

source [file join [file dirname [info script]] metrics common.tcl]
set check gate-check

set layout [need_file $check GATE_DEF]

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

set least_registers 8
set register_masters {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}
set repeater_masters {^(BUF|HB|INV|CKINV)}

# Clock gates of the RTL. The half_clk gate is the source of half_clk, so
# registers and gates behind it count as ungated.
set rtl_gates    {u_*.u_gate.u_icg u_*_gate.u_icg}
set clock_source u_clock_reset.u_half_gate.u_icg

set never_gated {
  u_ca_capture_* u_ca_decoder_* u_rank_state.timebase* u_clock_reset.*
  *first_stage* *second_stage* spare_* scan_lockup_*
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set passed 0
set failed 0

proc result {section problems message} {
  global passed failed
  if {[llength $problems] == 0} {
    incr passed
    puts "PASS $section: $message"
    return
  }
  incr failed
  set shown [join [lrange $problems 0 5] "; "]
  if {[llength $problems] > 6} {
    append shown "; [expr {[llength $problems] - 6}] more"
  }
  puts "FAIL $section: [llength $problems] found: $shown"
}

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# First cell before a net that is not a repeater of the given masters:
# {port name}, {inst instance pin}, {open net}, or {deep net}
proc source_of {net repeaters} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {open ""}
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return [list port [[lindex $ports 0] getName]]
      }
      return [list open [$net getName]]
    }
    set inst [$driver getInst]
    if {![regexp $repeaters [master_of $inst]]} {
      return [list inst $inst [[$driver getMTerm] getName]]
    }
    set net [pin_net $inst A]
  }
  return [list deep [$net getName]]
}

proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp $::register_masters [master_of [$iterm getInst]]]}]
}

# Register clock pins after a gate's output, through repeaters, and every
# other load as "instance/pin (master)"
proc gate_fanout {gate} {
  global repeater_masters
  set registers {}
  set others {}
  set pending [list [pin_net $gate GCLK]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      lappend others "port [$port getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register_clock $iterm]} {
        lappend registers $inst
      } elseif {[regexp $repeater_masters [master_of $inst]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [pin_net $inst Y]
      } else {
        lappend others "[$inst getName]/[[$iterm getMTerm] getName] ([master_of $inst])"
      }
    }
  }
  return [list $registers $others]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_layout $check $layout
set block [ord::get_db_block]

set register_gates {}
set macro_gates {}
set source_found 0
set registers {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {[regexp $register_masters $master]} {
    lappend registers $inst
  }
  if {![string match ICG* $master]} {
    continue
  }
  set name [$inst getName]
  if {$name eq $clock_source} {
    set source_found 1
  } elseif {[matches_any $name $rtl_gates]} {
    lappend macro_gates $inst
  } else {
    lappend register_gates $inst
  }
}
if {[llength $registers] == 0} {
  abort $check "$layout holds no registers"
}

# ------------------------------------------------------------------------------
# Gates and their pins
# ------------------------------------------------------------------------------

set problems {}
set copies 0
foreach gate $register_gates {
  if {[regexp {_part\d+$} [$gate getName]]} {
    incr copies
  }
  foreach pin {CLK ENA SE GCLK} {
    if {[pin_net $gate $pin] eq "NULL"} {
      lappend problems "[$gate getName] has pin $pin unconnected"
    }
  }
}
if {[llength $register_gates] == 0} {
  lappend problems "no register clock gate in $layout"
}
if {!$source_found} {
  lappend problems "no half_clk source gate $clock_source"
}
result gates $problems [format "%d register clock gates (%d from synthesis, %d copies by place), %d macro clock gates, half_clk source %s" \
  [llength $register_gates] [expr {[llength $register_gates] - $copies}] $copies [llength $macro_gates] $clock_source]
if {[llength $register_gates] == 0} {
  puts "the other sections were not run, since no register clock gate was found"
  puts "$passed passed, $failed failed"
  exit 1
}

# ------------------------------------------------------------------------------
# Test enable
# ------------------------------------------------------------------------------

# scan_en reaches each test enable directly or through its buffer tree.
set problems {}
set deepest 0
foreach gate $register_gates {
  set net [pin_net $gate SE]
  set source [source_of $net {^BUF}]
  lassign $source kind what
  if {$kind eq "port" && $what eq "scan_en"} {
    set depth 0
    while {[set driver [driver_of $net]] ne "NULL"} {
      incr depth
      set net [pin_net [$driver getInst] A]
    }
    set deepest [expr {max($deepest, $depth)}]
    continue
  }
  switch $kind {
    port    { lappend problems "[$gate getName]/SE comes from port $what" }
    inst    { lappend problems "[$gate getName]/SE is driven by [$what getName] ([master_of $what])" }
    open    { lappend problems "[$gate getName]/SE has no driver" }
    default { lappend problems "[$gate getName]/SE is behind more than 64 buffers" }
  }
}
result test_enable $problems \
  "[llength $register_gates] test enables on scan_en, through at most $deepest buffers"

# ------------------------------------------------------------------------------
# Registers on each gate
# ------------------------------------------------------------------------------

set problems {}
set gated 0
set counts {}
foreach gate $register_gates {
  lassign [gate_fanout $gate] gate_registers others
  set count [llength $gate_registers]
  incr gated $count
  lappend counts $count
  foreach register $gate_registers {
    set gate_of([$register getName]) [$gate getName]
  }
  if {$count < $least_registers} {
    lappend problems "[$gate getName] drives $count registers, fewer than $least_registers"
  }
  foreach other $others {
    lappend problems "[$gate getName] drives $other, not a register clock pin"
  }
}
if {[llength $counts]} {
  set fewest [tcl::mathfunc::min {*}$counts]
  set most [tcl::mathfunc::max {*}$counts]
} else {
  set fewest 0
  set most 0
}
result load $problems \
  "$gated registers behind [llength $register_gates] gates, $fewest to $most a gate, register clock pins only"

# ------------------------------------------------------------------------------
# Gate behind gate
# ------------------------------------------------------------------------------

set problems {}
set roots [dict create]
foreach gate $register_gates {
  lassign [source_of [pin_net $gate CLK] $repeater_masters] kind what pin
  if {$kind eq "inst" && [string match ICG* [master_of $what]] && [$what getName] ne $clock_source} {
    lappend problems "[$gate getName] is behind [$what getName]"
  } elseif {$kind eq "inst" && [string match ICG* [master_of $what]]} {
    dict incr roots half_clk
  } elseif {$kind eq "port"} {
    dict incr roots $what
  } elseif {$kind eq "inst"} {
    dict incr roots "[$what getName]/$pin"
  } else {
    lappend problems "[$gate getName]/CLK has no clock source ($kind)"
  }
}
set root_text [join [lmap {root count} $roots {format "%d on %s" $count $root}] ", "]
result nesting $problems "no register gate behind another gate; $root_text"

# ------------------------------------------------------------------------------
# Never-gated groups
# ------------------------------------------------------------------------------

# Found from the gates' side, or back from the register's own clock pin
set problems {}
set kept 0
foreach register $registers {
  set name [$register getName]
  if {![matches_any $name $never_gated]} {
    continue
  }
  incr kept
  if {[info exists gate_of($name)]} {
    lappend problems "$name is behind $gate_of($name)"
    continue
  }
  lassign [source_of [pin_net $register CLK] $repeater_masters] kind what
  if {$kind eq "inst" && [string match ICG* [master_of $what]] && [$what getName] ne $clock_source} {
    lappend problems "$name is behind [$what getName]"
  }
}
if {$kept == 0} {
  lappend problems "no register of the never-gated groups found"
}
result never_gated $problems "$kept registers of the never-gated groups, none behind a gate"

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------

set problems {}
set macro_pins 0
foreach gate $macro_gates {
  lassign [gate_fanout $gate] gate_registers others
  set macro_loads [lsearch -all -inline -regexp $others {\((fakeram|fakeregfile)_}]
  incr macro_pins [llength $macro_loads]
  if {[llength $gate_registers]} {
    lappend problems "[$gate getName] drives [llength $gate_registers] register clock pins"
  }
  if {[llength $macro_loads] == 0} {
    lappend problems "[$gate getName] drives no macro clock pin"
  }
}
result macro_gates $problems "[llength $macro_gates] macro clock gates drive $macro_pins macro clock pins and no register"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
