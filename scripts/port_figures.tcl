# ==============================================================================
# port_figures.tcl
# Worst slack through each port group of the routed block, at one corner
# ==============================================================================

# The figures of the integration notes' boundary timing tables. Each port is
# searched on its own, so that the worst path through a port is found even
# where it ends at a register whose own worst path starts elsewhere (an
# endpoint table keeps only that one). Inputs are searched from the port,
# outputs to it. The session holds one corner and that corner's parasitics.

foreach name {PORTS_ODB PORTS_SPEF PORTS_LIBS PORTS_CORNER PORTS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_figures: $name is not set"
    exit 1
  }
}
set corner $::env(PORTS_CORNER)

foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_db $::env(PORTS_ODB)
read_spef $::env(PORTS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

# group, direction, port patterns, checks
set groups {
  ca_inputs       in  {ca_a_word[*] ca_a_valid ca_b_word[*] ca_b_valid}          {max min}
  eng_inputs      in  {eng_*}                                                  {max min}
  eng_outputs     out {eng_*}                                                  {max min}
  half_clk_phase  out {half_clk_phase}                                         {max min}
  reset_inputs    in  {rst_n ca_a_rst_n ca_b_rst_n}                            {max}
}

proc ports_of {direction patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    set dir [get_property $port direction]
    if {($direction eq "in" && $dir eq "input") || ($direction eq "out" && $dir eq "output")} {
      lappend found $port
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Search
# ------------------------------------------------------------------------------

set rows 0
set failed 0
foreach {group direction patterns checks} $groups {
  set ports [ports_of $direction $patterns]
  if {[llength $ports] == 0} {
    puts "port_figures: $corner $group matches no port"
    incr failed
    continue
  }
  foreach check $checks {
    set worst ""
    set where ""
    set searched 0
    foreach port $ports {
      set side [expr {$direction eq "in" ? "-from" : "-to"}]
      set ends [find_timing_paths $side $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
      incr searched
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || ![string is double -strict $slack]} {
          puts "port_figures: $corner $group $check gave an unreadable slack '$slack' at [get_full_name $port]"
          incr failed
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
      }
    }
    set name [dict get {max setup min hold} $check]
    if {$group eq "reset_inputs"} {
      set name recovery
    }
    if {$worst eq ""} {
      puts "port_figures: $corner $group $name has no constrained path through its $searched ports"
      incr failed
      continue
    }
    puts [format "port_figures: %s %-14s %-8s %8.1f ps over %3d ports, worst %s" \
      $corner $group $name $worst $searched $where]
    incr rows
  }
}

if {$failed || $rows != 9} {
  puts "port_figures: $corner failed, $rows rows of 9, $failed problems"
  exit 1
}
puts "port_figures: $corner done, $rows rows"
