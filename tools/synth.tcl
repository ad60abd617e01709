# ============================================================================
# synth.tcl
# gatesyn script for the typhoon_cst netlist
# ============================================================================

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set out        $::env(SYNTH_OUT)
set flavours   $::env(SYNTH_VT)
set macros     $::env(SYNTH_MACROS)
set parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]
set threads    [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set library    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

proc corner_files {library flavour} {
  lsort [glob $library/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_*.lib*]
}

# The first file sets the units, so the main flavour goes first.
foreach flavour $flavours {
  read_liberty [corner_files $library $flavour]
}

# A flavour that the RTL instantiates but that synthesis must not choose is
# read for those cells alone.
set named {}
foreach file $sources {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match tag} [regexp -all -inline {\m\w+_ASAP7_75t_(L|R|SL|SRAM)\M} $text] {
    dict set named $tag 1
  }
}
set tags {LVT L RVT R SLVT SL SRAM SRAM}
foreach {flavour tag} $tags {
  if {[dict exists $named $tag] && $flavour ni $flavours} {
    read_liberty [corner_files $library $flavour]
    set_dont_use *_ASAP7_75t_$tag
  }
}

foreach macro $macros {
  read_liberty $library/$macro.lib
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the platform bars the rest for routing.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options {}
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
read_rtl -top $top {*}$read_options {*}$sources

# Registers keep their names and stay even where they are constant or equal,
# so that the sign-off RTL check can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_worst_slack -min > $out/hold.rpt
