# ==============================================================================
# pins.tcl
# Port placement by edge, in recorded order
# ==============================================================================

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Macro edges
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set key [expr {[regexp {^u_mr_image_a[./]} $name] ? "mr_a" :
                 [regexp {^u_mr_image_b[./]} $name] ? "mr_b" :
                 [regexp {^u_bank_tracker_a[./]} $name] ? "array_a" :
                 [regexp {^u_bank_tracker_b[./]} $name] ? "array_b" : ""}]
  if {$key eq ""} {
    continue
  }
  foreach {edge value} [list xMin [$box xMin] xMax [$box xMax] yMin [$box yMin] yMax [$box yMax]] {
    set value [expr {double($value) / $dbu}]
    if {![info exists extent($key,$edge)]} {
      set extent($key,$edge) $value
    } elseif {$edge in {xMin yMin}} {
      set extent($key,$edge) [expr {min($extent($key,$edge), $value)}]
    } else {
      set extent($key,$edge) [expr {max($extent($key,$edge), $value)}]
    }
  }
}
foreach key {mr_a mr_b array_a array_b} {
  if {![info exists extent($key,xMin)]} {
    error "pins: macros of $key not found"
  }
}

# Supply straps on a layer, as intervals across the edge
proc strap_spans {block layer_name axis} {
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$axis eq "x"} {
          lappend spans [list [$wire xMin] [$wire xMax]]
        } else {
          lappend spans [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  return $spans
}

# Places ports in order along one edge between two coordinates, evenly
# spread on the layer's tracks, skipping tracks under supply straps.
proc place_edge {ports edge layer_name from to} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set axis [expr {$edge in {south north} ? "x" : "y"}]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set spans [strap_spans $block $layer_name $axis]

  set free {}
  foreach track $tracks {
    set position [expr {double($track) / $dbu}]
    if {$position < $from || $position > $to} {
      continue
    }
    set blocked 0
    foreach span $spans {
      if {$track + $clearance > [lindex $span 0] && $track - $clearance < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }

  set count [llength $ports]
  if {[llength $free] < 2 * $count} {
    error "pins: $count ports on the $edge edge between $from and $to um find [llength $free] free tracks"
  }
  set step [expr {[llength $free] / $count}]
  set first [expr {([llength $free] - $step * ($count - 1)) / 2}]

  set die [$block getDieArea]
  set slot 0
  foreach port $ports {
    set track [lindex $free [expr {$first + $slot * $step}]]
    set position [expr {double($track) / $dbu}]
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      west  { set location [list 0 $position] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr slot
  }
  puts [format "pins: %3d on the %-5s edge, %s, %.3f to %.3f um, every %d tracks" $count $edge \
    $layer_name [expr {double([lindex $free $first]) / $dbu}] \
    [expr {double([lindex $free [expr {$first + ($count - 1) * $step}]]) / $dbu}] $step]
}

# South edge, CA subchannels
set half [expr {$die_width / 2}]
foreach side {a b} {
  set ports [concat ca_${side}_rst_n ca_${side}_valid [bus ca_${side}_word 32] ca_clk_$side \
    [lrange [bus ca_${side}_word 64] 32 end]]
  if {$side eq "a"} {
    place_edge $ports south M5 [expr {$extent(mr_a,xMax) + 2}] [expr {$half - 2}]
  } else {
    place_edge $ports south M5 [expr {$half + 2}] [expr {$extent(mr_b,xMin) - 2}]
  }
}

# North edge, engine ports between the arrays
set ports [concat half_clk_phase eng_req_valid eng_req_ready [bus eng_req_data 32] \
  eng_rsp_valid eng_rsp_ready [bus eng_rsp_data 64] \
  eng_pred_valid eng_pred_ready [bus eng_pred_data 64]]
place_edge $ports north M5 [expr {$extent(array_a,xMax) + 2}] [expr {$extent(array_b,xMin) - 2}]

# West edge, clocks, resets and scan between MR macro and array
set ports [concat [bus scan_in 16] scan_mode scan_en scan_clk core_clk rst_n [bus scan_out 16]]
place_edge $ports west M4 [expr {$extent(mr_a,yMax) + 1}] [expr {$extent(array_a,yMin) - 1}]
