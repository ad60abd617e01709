# ============================================================================
# gate_activity.tcl
# Enable activity of the clock gate case
# ============================================================================

set "::so::activity(core_clk)" {1.8e+09 0.5}
set "::so::activity(clockgate_good.ENA)" {2.0e+07 0.25}
set "::so::activity(clockgate_tied.ENA)" {2.0e+07 0.25}
set "::so::activity(clockgate_small.ENA)" {2.0e+07 0.25}
set "::so::activity(clockgate_inner.ENA)" {2.0e+07 0.25}
set "::so::activity(clockgate_half.ENA)" {2.0e+07 0.25}
foreach {name value} [array get ::so::activity] {
}
