# ============================================================================
# typhoon_cst_lp.toml
# Sign-off configuration of the low-power implementation
# ============================================================================

include = ["signoff/typhoon_cst_lp.limits.toml", "signoff/power_sources.toml"]
name = "typhoon_cst_lp"

# Release 2.1's source with the power patches and the grade's bench period,
# made by make RELEASE=3.0 lp-source
design = "build/lp/src/design.json"

# About 94,000 cells after layout: every tool of the run gets three times its
# usual time.
patience = 3

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

# CI judges the outline on the DEF that it placed (-D layout_def=...).
[vars]
layout_def = "build/lp/final/typhoon_cst.def"

[files]
synth = "build/lp/synth/typhoon_cst.v"
def   = "$layout_def"
gds   = "build/lp/final/typhoon_cst.gds"

# ----------------------------------------------------------------------------
# Drop-in for release 1.0
# ----------------------------------------------------------------------------

# A new layout of the same block, so only the ports, pins, their order and
# the outline are held to the final layout of 1.0.
[frozen]
start  = "build/final/typhoon_cst.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a drop-in for releases 1.0 to 2.1 at the top: same die, core, pins and pin order"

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
reason = "block and subchannel resets, asserted asynchronously and released through a reset_sync in each domain; in each CA FIFO the flops cleared synchronously, and the reader's pointer synchronizer, take a registered copy of the reset_sync output, so a subchannel reset reaches all of them at one clock edge"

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
