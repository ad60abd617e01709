# ==============================================================================
# views_check.tcl
# Read the hand-off views back in their consuming tools
# ==============================================================================

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_check: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "views_check: FAIL $message"
  exit 1
}

set part [need VIEWS_CHECK]
set top  [need VIEWS_TOP]
set dir  [need VIEWS_DIR]

proc view {name} {
  set path [file join $::dir $name]
  if {![file readable $path] || [file size $path] == 0} { fail "$name is missing or empty" }
  return $path
}

# Ports of the netlist view as {name direction width}
proc netlist_ports {path top} {
  set in [open $path]
  set text [read $in]
  close $in
  if {![regexp "module $top \\(\[^;\]*\\);(.*?)\\n\\s*\\n" $text -> body]} { fail "no module $top in $path" }
  set ports {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $body] {
    set width 1
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} { set width [expr {abs($high - $low) + 1}] }
    lappend ports [list $name $direction $width]
  }
  return $ports
}

# ------------------------------------------------------------------------------
# LEF and Liberty as a block
# ------------------------------------------------------------------------------

proc check_abstract {top} {
  set lef [view $top.lef]
  read_lef [need VIEWS_TECH_LEF]
  read_lef $lef

  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { fail "no MACRO $top in $lef" }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]
  puts "views_check: LEF $top [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, [llength [$master getMTerms]] pins"

  # Reserved M7 tracks as the plan places them, each open for a wire of the
  # top and its spacing on both sides.
  lassign [need VIEWS_M7_TRACKS] offset pitch
  set offset [expr {round($offset * $dbu)}]
  set pitch  [expr {round($pitch * $dbu)}]
  set phase  [need VIEWS_M7_PHASE]
  set m7     [[[ord::get_db] getTech] findLayer M7]
  set open   [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

  set obstructions {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pins {}
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set reserved 0
  set blocked 0
  set open_area 0
  for {set k 0} {$offset + $k * $pitch < $width} {incr k} {
    if {$k % 3 != $phase} continue
    incr reserved
    set low  [expr {$offset + $k * $pitch - $open}]
    set high [expr {$offset + $k * $pitch + $open}]
    incr open_area [expr {(min($high, $width) - max($low, 0)) * $height}]
    foreach rect [concat $obstructions $pins] {
      if {[lindex $rect 0] < $high && [lindex $rect 2] > $low} {
        incr blocked
        if {$blocked <= 3} { puts "views_check: reserved M7 track $k is blocked by $rect" }
        break
      }
    }
  }

  # What is not open must be covered once, by an obstruction or a pin.
  set covered 0
  foreach rect [concat $obstructions $pins] {
    lassign $rect x1 y1 x2 y2
    incr covered [expr {($x2 - $x1) * ($y2 - $y1)}]
  }
  set rest [expr {$width * $height - $open_area}]
  puts "views_check: LEF M7 reserved tracks $reserved, blocked $blocked, obstructions [llength $obstructions],\
    supply pin shapes [llength $pins], covered [format %.4f [expr {double($covered) / $rest}]] of the rest"
  if {$reserved == 0 || $blocked > 0} { fail "the LEF blocks $blocked of $reserved reserved M7 tracks" }
  if {$covered != $rest} { fail "the LEF's M7 obstructions and pins cover $covered of $rest dbu2 outside the reserved tracks" }

  # A top of the block alone, with the netlist's ports, links the LEF macro
  # and the Liberty cell of each corner.
  set ports [netlist_ports [view $top.v] $top]
  file mkdir [need VIEWS_WORK]
  set wrapper [file join $::env(VIEWS_WORK) block_top.v]
  set out [open $wrapper w]
  puts $out "module block_top ([join [lmap port $ports { lindex $port 0 }] {, }]);"
  foreach port $ports {
    lassign $port name direction bits
    puts $out "  $direction [expr {$bits > 1 ? "\[[expr {$bits - 1}]:0\] " : ""}]$name;"
  }
  puts $out "  $top u_block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);"
  puts $out "endmodule"
  close $out

  set corners [need VIEWS_CORNERS]
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [view ${top}_$corner.lib]
  }
  read_verilog $wrapper
  link_design block_top

  set instance [[ord::get_db_block] findInst u_block]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne $top} { fail "u_block is not linked to the LEF macro" }
  set unconnected 0
  foreach term [$instance getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} { incr unconnected }
  }
  if {$unconnected} { fail "$unconnected LEF pins of u_block are not in the netlist's ports" }
  set lib_cell [get_lib_cells */$top]
  if {[llength $lib_cell] != [llength $corners]} { fail "[llength $lib_cell] Liberty cells $top for [llength $corners] corners" }

  # Clock-to-output of each corner's model. The corners are listed from slow
  # to fast, and a faster corner that gives no shorter delay was written with
  # a slower corner loaded.
  create_clock -name core_clk -period 1176 [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set output [need VIEWS_PROBE_OUTPUT]
  set slower ""
  foreach corner $corners {
    with_output_to_variable text { report_arrival -scene $corner -digits 1 [get_pins u_block/$output] }
    if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} { fail "no arrival at u_block/$output at $corner" }
    puts "views_check: $corner model, core_clk pin to $output rising $early to $late ps"
    if {$slower ne "" && $late >= $slower} { fail "the $corner model is no faster than the one before it" }
    set slower $late
  }
  puts "views_check: abstract pass"
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints, flat
# ------------------------------------------------------------------------------

proc check_netlist {top} {
  foreach lib [need VIEWS_LIBS] { read_liberty $lib }
  foreach lef [need VIEWS_LEFS] { read_lef $lef }
  read_verilog [view $top.v]
  link_design $top
  read_spef [view ${top}_[need VIEWS_CORNER].spef]

  set block [ord::get_db_block]
  puts "views_check: netlist [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

  set mode [need VIEWS_MODE]
  puts "views_check: read_sdc ${top}_$mode.sdc begins"
  read_sdc [view ${top}_$mode.sdc]
  puts "views_check: read_sdc ${top}_$mode.sdc ends"

  foreach side {max min} {
    with_output_to_variable text { report_worst_slack -$side -digits 1 }
    puts "views_check: $mode [string trim $text]"
  }
  puts "views_check: netlist pass"
}

# ------------------------------------------------------------------------------
# Parasitics of each corner
# ------------------------------------------------------------------------------

proc check_parasitics {top} {
  set corner [need VIEWS_CORNER]
  foreach lib [need VIEWS_LIBS] { read_liberty $lib }
  foreach lef [need VIEWS_LEFS] { read_lef $lef }
  read_verilog [view $top.v]
  link_design $top

  puts "views_check: read_spef ${top}_$corner.spef begins"
  read_spef [view ${top}_$corner.spef]
  puts "views_check: read_spef ${top}_$corner.spef ends"

  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no annotation summary for the $corner SPEF"
  }

  # A driver without parasitics is allowed only on a net that nothing
  # loads, such as an unused adder output, because the extraction has no
  # wire to give it. The report escapes bus brackets, so its names are
  # looked up as printed, and a name that finds no pin counts as loaded.
  set listed 0
  set loaded {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend loaded $name
      continue
    }
    set net   [get_nets -of_objects $pin]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend loaded $name }
  }
  set block [ord::get_db_block]
  puts "views_check: $corner SPEF on [llength [$block getNets]] nets, $missing drivers without parasitics\
    ([llength $loaded] of them loaded), $partial in part"
  if {$listed != $missing} { fail "$listed of $missing unannotated drivers were listed" }
  if {[llength $loaded]} { fail "the $corner SPEF has no parasitics for the loaded drivers [lrange $loaded 0 4]" }
  if {$partial} { fail "the $corner SPEF covers $partial drivers in part" }
  puts "views_check: parasitics pass"
}

# ------------------------------------------------------------------------------
# Netlist with supply pins
# ------------------------------------------------------------------------------

proc check_supply {top} {
  foreach lef [need VIEWS_LEFS] { read_lef $lef }
  read_verilog [view ${top}_pg.v]
  link_design $top

  set block [ord::get_db_block]
  foreach supply {VDD VSS} {
    if {[$block findBTerm $supply] eq "NULL"} { fail "the supply netlist has no port $supply" }
  }
  set loose 0
  set supplied 0
  foreach instance [$block getInsts] {
    foreach term [$instance getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr loose
        if {$loose <= 3} { puts "views_check: [$instance getName]/[[$term getMTerm] getName] is not on $want" }
      } else {
        incr supplied
      }
    }
  }
  puts "views_check: supply netlist [llength [$block getInsts]] instances, $supplied supply pins on VDD or VSS, $loose not"
  if {$loose || $supplied == 0} { fail "supply pins of the netlist are not connected" }
  puts "views_check: supply pass"
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

proc check_layout {top} {
  set kind [need VIEWS_LAYOUT]
  if {$kind eq "def"} {
    foreach lef [need VIEWS_LEFS] { read_lef $lef }
    read_def [view $top.def]
  } else {
    read_db [view $top.odb]
  }
  set block [ord::get_db_block]
  set m7 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { incr m7 }
  }
  puts "views_check: $kind [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
    $m7 M7 obstructions"
  if {[$block getName] ne $top || [llength [$block getInsts]] == 0} { fail "$kind holds no placed $top" }
  puts "views_check: layout pass"
}

if {[info commands check_$part] eq ""} { fail "unknown part $part" }
check_$part $top
