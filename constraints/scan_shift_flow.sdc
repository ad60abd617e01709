# ==============================================================================
# scan_shift_flow.sdc
# Scan shift constraints for the router's own sessions, release 3.0
# ==============================================================================

# The sign-off reads scan_shift.sdc, which holds scan_en at 1 on its port.
# A clock gate whose test enable is held at 1 passes no clock edge in the
# router's timer, so the registers behind the gates would go untimed in the
# flow's shift sessions (hold repair, scan_clk balance, scan skew). Here
# scan_en is held at 1 only on the scan flops' SE pins, and the gates' test
# enables stay free, so their clocks pass.
source [file join [file dirname [info script]] scan_shift.sdc]

unset_case_analysis [get_ports scan_en]
set scan_flop_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
set_case_analysis 1 $scan_flop_enables
