# ==============================================================================
# pdn.tcl
# Power grid, rails to M7 supply pins
# ==============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 supply pins
# Each pin is one M7 track wide. A VSS and a VDD strap take the two tracks
# between reserved ones (track k is reserved where k mod 3 equals
# M7_RESERVED_PHASE), so the top can land on them from M8 and keep its own
# tracks free. The pair repeats every 28 track triples (5.376 um); the
# offset is from the core edge to the centre of the first strap, which lies
# at least 1 um inside the core so that it lands on the M6 straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set core_left [[$block getCoreArea] xMin]
set triple 0
while {[lindex $m7_tracks [expr {3 * $triple + $::env(M7_RESERVED_PHASE) + 1}]] < $core_left + $dbu} {
  incr triple
}
set first_strap [lindex $m7_tracks [expr {3 * $triple + $::env(M7_RESERVED_PHASE) + 1}]]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch [format %.3f [expr {28 * 3 * $m7_pitch}]] -offset [format %.3f [expr {double($first_strap - $core_left) / $dbu}]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macro grids
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
