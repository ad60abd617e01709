# ==============================================================================
# clock_buffers.tcl
# Clock buffers that drive nothing: report, removal, check
# ==============================================================================

proc clock_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc net_load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Clock network
# Grown forward from every net marked CLOCK and from the named clock ports,
# through repeaters and clock gates. The scan_clk nets ahead of the clock
# muxes are not marked CLOCK, so their port must be named.
proc clock_network {block ports} {
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  foreach name $ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock_buffers: no clock port $name"
    }
    lappend pending [$port getNet]
  }
  set network [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $network [$net getName]]} {
      continue
    }
    dict set network [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $network
}

# Repeaters whose input lies on the clock network: {count empty}
proc clock_buffer_survey {block ports} {
  set network [clock_network $block $ports]
  set count 0
  set empty {}
  foreach inst [$block getInsts] {
    if {![clock_repeater $inst]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" ||
        ![dict exists $network [[$input getNet] getName]]} {
      continue
    }
    incr count
    if {[net_load_count [[$inst findITerm Y] getNet]] == 0} {
      lappend empty $inst
    }
  }
  if {$count == 0} {
    error "clock_buffers: no clock buffer found, so the check cannot judge this database"
  }
  return [list $count $empty]
}

proc describe_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  return [format "%s %s from %s, output %s" [$inst getName] [[$inst getMaster] getName] \
    [$input getName] [expr {$output eq "NULL" ? "unconnected" : [$output getName]}]]
}

# Removal
# A buffer is taken out with its output net, and so is each buffer above it
# that is left with no load in turn. The input net of a removed buffer keeps
# its wires, so on a routed database that net is listed and must be routed
# again.
proc remove_empty_clock_buffers {{ports {}}} {
  set block [ord::get_db_block]
  lassign [clock_buffer_survey $block $ports] count empty
  set removed 0
  set rerouted [dict create]
  set pending $empty
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    puts "clock_buffers: remove [describe_clock_buffer $inst]"
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {[$input getWire] ne "NULL"} {
      dict set rerouted [$input getName] 1
    }
    if {[net_load_count $input] == 0} {
      foreach iterm [$input getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [clock_repeater $driver]} {
          lappend pending $driver
        }
      }
    }
  }
  foreach name [dict keys $rerouted] {
    puts "clock_buffers: $name lost a load and keeps its old wires"
  }
  puts "clock_buffers: $removed of $count clock buffers removed"
  return $removed
}

# Check
proc check_clock_buffers {{ports {}}} {
  set block [ord::get_db_block]
  lassign [clock_buffer_survey $block $ports] count empty
  foreach inst $empty {
    puts "clock_buffers: drives nothing [describe_clock_buffer $inst]"
  }
  puts "clock_buffers: [llength $empty] of $count clock buffers drive nothing"
  if {[llength $empty]} {
    error "clock_buffers: [llength $empty] clock buffers drive nothing"
  }
}

# Alone on a database
# CLOCK_BUFFERS_MODE is check unless set to remove, and CLOCK_BUFFERS_OUT
# names the database written after a removal.
if {[info exists ::env(CLOCK_BUFFERS_ODB)]} {
  set clock_ports [expr {[info exists ::env(CLOCK_BUFFERS_PORTS)] ? $::env(CLOCK_BUFFERS_PORTS) : {}}]
  set mode [expr {[info exists ::env(CLOCK_BUFFERS_MODE)] ? $::env(CLOCK_BUFFERS_MODE) : "check"}]
  if {![file readable $::env(CLOCK_BUFFERS_ODB)]} {
    error "clock_buffers: $::env(CLOCK_BUFFERS_ODB) cannot be read"
  }
  read_db $::env(CLOCK_BUFFERS_ODB)
  switch -- $mode {
    check {
      check_clock_buffers $clock_ports
    }
    remove {
      remove_empty_clock_buffers $clock_ports
      check_clock_buffers $clock_ports
      if {[info exists ::env(CLOCK_BUFFERS_OUT)]} {
        write_db $::env(CLOCK_BUFFERS_OUT)
      }
    }
    default {
      error "clock_buffers: CLOCK_BUFFERS_MODE is $mode, not check or remove"
    }
  }
}
