# ============================================================================
# gate_activity_bad.tcl
# Activity with a value pair out of its braces
# ============================================================================

set "::so::activity(core_clk)" {1.8e+09 0.5}
set "::so::activity(clockgate_good.ENA)" {2.0e+07 0.25}
set "::so::activity(clockgate_tied.ENA)" {2.0e+07 0.25}
set "::so::activity(clockgate_small.ENA)" 2.0e+07 0.25
