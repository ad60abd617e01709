# ============================================================================
# synth_lp.tcl
# gatesyn script for the release 3.0 netlist, with clock gates
# ============================================================================

# The common script runs unchanged; its synthesize call is wrapped so that
# clock gating is set up after the constraints are read.

set gating_cell    ICGx1_ASAP7_75t_L
set gating_least   8
set gating_margin  $::env(SYNTH_GATING_MARGIN_PS)

# Groups that load in most cycles, and cells that must never sit behind a
# gate: CA capture and FIFO, the decoder pipeline, the timebase, the clock
# and reset unit, and every synchronizer stage.
set never_gated {
  u_ca_capture_a.* u_ca_capture_b.*
  u_ca_decoder_a.* u_ca_decoder_b.*
  u_rank_state.timebase
  u_clock_reset.*
  *.first_stage *.second_stage
}
if {[info exists ::env(SYNTH_UNGATED)] && [file readable $::env(SYNTH_UNGATED)]} {
  foreach line [split [string trim [read [set channel [open $::env(SYNTH_UNGATED)]]]] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line ne ""} {
      lappend never_gated $line
    }
  }
  close $channel
}

rename synthesize synthesize_common

proc synthesize {args} {
  global gating_cell gating_least gating_margin never_gated

  unset_dont_use $gating_cell

  # The gate's lead over its registers (up to 80 ps after the tree) and
  # 15 ps more are taken from each enable while the clocks are ideal.
  set_clock_gating_check -setup $gating_margin
  set_clock_gating -cells $gating_cell -min_bits $gating_least -max_bits 100000 -except $never_gated
  synthesize_common {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
