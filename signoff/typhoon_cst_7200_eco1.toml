# ============================================================================
# typhoon_cst_7200_eco1.toml
# Sign-off configuration of release 2.1, the metal-only ECO
# ============================================================================

include = ["signoff/typhoon_cst_7200.limits.toml", "signoff/power_sources.toml"]
name = "typhoon_cst_7200-eco1"

# The patched copy of the 2.0 source, made by make spare-eco-source
design = "build/7200/eco1/src/design.json"

# About 94,000 cells after layout: every tool of the run gets three times its
# usual time.
patience = 3

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

[files]
synth = "build/7200/eco1/synth/typhoon_cst.v"
def   = "build/7200/eco1/final/typhoon_cst.def"
gds   = "build/7200/eco1/final/typhoon_cst.gds"

# ----------------------------------------------------------------------------
# Metal-only ECO on release 2.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/7200/final/typhoon_cst.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
# The change's wires and vias lie on V1 to M7 (make SPEED=7200 spare-eco-layers).
# Its VIA12 land on the cells' M1 pins, which the frozen check counts as M1
# changes, so only the layers above M7 are held.
layers = ["M8", "M9"]
except = ["spare_75_flop_b"]
reason = "release 2.1 is a metal-only ECO on the final layout of release 2.0; the one spare flop that holds CTRL.pred_err_stop joins the half_clk net that clocks CTRL"

# Every cell of 2.0 stays with its master, Vt and place.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Derived from the patch before its first layout (runs/spare_eco.rst): 38
# new nets, 31 nets of 2.0 that gain or lose a pin, at most 39 tie nets (one
# for each spare used), the half_clk net that gains the flop, and 15% for
# neighbours that the router moves and nets that lose their wires after a
# pin-access failure.
[[goal]]
figure = "nets_rerouted"
max = 126

# Worst slack of release 2.0 (run r20-2.0-rel) at each mode and corner, less
# 5 ps. Hold in scan_shift at FF stood at +3.1 ps, so its goal is 0.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0287

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.3495

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.4018

[[goal]]
figure = "setup_slack_scan_shift_SS_ns"
min = 4.6751

[[goal]]
figure = "setup_slack_scan_shift_TT_ns"
min = 4.7702

[[goal]]
figure = "setup_slack_scan_shift_FF_ns"
min = 4.8205

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0227

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.011

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0046

[[goal]]
figure = "hold_slack_scan_shift_SS_ns"
min = 0.0127

[[goal]]
figure = "hold_slack_scan_shift_TT_ns"
min = 0.0057

[[goal]]
figure = "hold_slack_scan_shift_FF_ns"
min = 0.0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { TYPHOON_PERIOD_PS = "1111" }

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
