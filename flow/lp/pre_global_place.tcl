# ==============================================================================
# pre_global_place.tcl
# Enable margin of the clock gates
# ==============================================================================

# Placement times with ideal clocks, where a gate stands level with its
# registers. After the tree it leads them by up to 80 ps, so each gate's
# enable is given that lead and 15 ps more on top of the clock uncertainty.
set enable_margin 95
set uncertainty 35
set gate_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "direction == input && name == CLK"]
if {[llength $gate_clocks] == 0} {
  error "pre_global_place: no clock gate in the netlist"
}
set_clock_uncertainty -setup [expr {$uncertainty + $enable_margin}] $gate_clocks
puts "pre_global_place: [llength $gate_clocks] clock gate pins given $enable_margin ps of enable margin"
