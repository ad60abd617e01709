# ==============================================================================
# pre_cts.tcl
# Tree-step preparation of release 3.0
# ==============================================================================

source $::env(TYPHOON_FLOW)/pre_cts.tcl

# Macro clock gates at their pins
# Each macro clock gate goes to the legal site nearest its macro's clock
# pin and is fixed there, so that the gate-to-pin net stays at the pin's
# edge of the array and the router cannot take it over the macros. The pin
# channels between facing macros hold no rows, so the nearest site can lie
# beyond the array's edge, about 45 um from an inner pin.
set gate_reach 60.0
set dbu [$block getDbUnitsPerMicron]
set pin_places [dict create]
foreach entry $::held_clock_pins {
  lassign $entry inst_name pin_name driver_name
  set inst [$block findInst $inst_name]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  if {!$found} {
    error "pre_cts: no place for the clock pin $inst_name/$pin_name"
  }
  dict lappend pin_places $driver_name [list $x $y]
}
dict for {gate_name places} $pin_places {
  set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  set gate [$block findInst $gate_name]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement
set farthest 0.0
dict for {gate_name places} $pin_places {
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gx gy
  foreach place $places {
    lassign $place x y
    set distance [expr {(abs($gx - $x) + abs($gy - $y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $gate_reach} {
      error "pre_cts: the clock gate $gate_name stands [format %.1f $distance] um from its macro pin"
    }
  }
  $gate setPlacementStatus FIRM
}
puts "pre_cts: [dict size $pin_places] macro clock gates placed at their pins, farthest [format %.1f $farthest] um"
