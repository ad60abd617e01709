# ============================================================================
# place_check.tcl
# laypnr checks of a placed database, with DEF and netlist
# ============================================================================

foreach library $::env(PLACE_LIBS) {
  read_liberty $library
}

read_db $::env(PLACE_ODB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Under --no-guess a constraint that matches nothing stops the run.
read_sdc $::env(PLACE_SDC)
source $::env(PLACE_RC)
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_run -last {placement power_grid clocked timed}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_def $::env(PLACE_OUT).def
write_verilog $::env(PLACE_OUT).v
