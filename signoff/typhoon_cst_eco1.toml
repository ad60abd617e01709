# ============================================================================
# typhoon_cst_eco1.toml
# Sign-off configuration of release 1.1, the ERR_RANKS ECO
# ============================================================================

include = ["signoff/typhoon_cst.limits.toml", "signoff/power_sources.toml"]
name = "typhoon_cst-eco1"

# The patched copy of the RTL and testbench, made by make eco-source.
design = "build/eco1/src/design.json"

# About 94,000 cells after layout: every tool of the run gets three times its
# usual time.
patience = 3

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

[files]
synth = "build/eco1/synth/typhoon_cst.v"
def   = "build/eco1/final/typhoon_cst.def"
gds   = "build/eco1/final/typhoon_cst.gds"

# ----------------------------------------------------------------------------
# ECO on release 1.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/final/typhoon_cst.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The eight ERR_RANKS flops are new sinks of existing core_clk leaves.
except = [
  "u_rank_state.error_flags[0]$_DFF_P_", "u_rank_state.error_flags[1]$_DFF_P_",
  "u_rank_state.error_flags[2]$_DFF_P_", "u_rank_state.error_flags[3]$_DFF_P_",
  "u_rank_state.error_flags[4]$_DFF_P_", "u_rank_state.error_flags[5]$_DFF_P_",
  "u_rank_state.error_flags[6]$_DFF_P_", "u_rank_state.error_flags[7]$_DFF_P_",
]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0; the ERR_RANKS flops join core_clk leaves"

# Targets of the ECO, from the count of the patch (scripts/eco_patch.py):
# 119 cells and 119 new nets, 143 released nets that gain a pin. The
# ceilings leave room for 20 repair buffers and their nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 140

[[goal]]
figure = "nets_rerouted"
max = 300

# Slack of release 1.0 (run final-4) at each mode and corner, less 5 ps.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0297

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.3806

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.4347

[[goal]]
figure = "setup_slack_scan_shift_SS_ns"
min = 4.7404

[[goal]]
figure = "setup_slack_scan_shift_TT_ns"
min = 4.7929

[[goal]]
figure = "setup_slack_scan_shift_FF_ns"
min = 4.8223

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0215

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0127

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0055

[[goal]]
figure = "hold_slack_scan_shift_SS_ns"
min = 0.0215

[[goal]]
figure = "hold_slack_scan_shift_TT_ns"
min = 0.0127

[[goal]]
figure = "hold_slack_scan_shift_FF_ns"
min = 0.0055

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chain wiring and lockup latches are added in layout after the floorplan and global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; the scan stitch adds them after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ca_a_rst_n", "ca_b_rst_n"]
modes  = ["func"]
reason = "block and subchannel resets, asserted asynchronously and released through a reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ca_capture_a.write_gray", "u_ca_capture_b.write_gray"]
reason = "Gray write pointers of the CA FIFOs, taken into core_clk by sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ca_capture_a.u_read_reset.second_stage", "u_ca_capture_b.u_read_reset.second_stage"]
reason = "release of each FIFO reader, taken into its CA clock by sync_2ff before the writer starts"

[[crossing]]
scheme = "qualified"
from   = ["u_ca_capture_a.entries", "u_ca_capture_b.entries"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows written two or more CA cycles earlier"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The supply landing points on the M7 straps (power.sources) are in
# signoff/power_sources.toml, generated from the final DEF.
[power]
mode = "func"
