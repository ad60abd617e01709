# ==============================================================================
# hold_trace.tcl
# Hold-repair cells of one stage database, by name or cause
# ==============================================================================

set mode [expr {[info exists ::env(HOLD_TRACE_MODE)] ? $::env(HOLD_TRACE_MODE) : ""}]
set metrics_dir [file join [file dirname [info script]] metrics]

proc trace_fail {message} {
  puts "hold_trace: failed, $message"
  exit 2
}

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

if {$mode eq "names"} {
  if {![info exists ::env(HOLD_TRACE_ODB)] || ![file readable $::env(HOLD_TRACE_ODB)]} {
    trace_fail "HOLD_TRACE_ODB [expr {[info exists ::env(HOLD_TRACE_ODB)] ? $::env(HOLD_TRACE_ODB) : {}}] cannot be read"
  }
  if {[catch {read_db $::env(HOLD_TRACE_ODB)} message]} {
    trace_fail "$::env(HOLD_TRACE_ODB) cannot be read as a database: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    trace_fail "$::env(HOLD_TRACE_ODB) holds no design"
  }

  # The name pattern is the hold script's.
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp -nocase {(^|[./])hold[0-9_]} [$inst getName]]} {
      puts "hold_trace: name\t[$inst getName]\t[[$inst getMaster] getName]"
      incr count
    }
  }
  puts "hold_trace: done, $count names in $::env(HOLD_TRACE_ODB)"
  exit 0
}

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

if {$mode ne "causes"} {
  trace_fail "HOLD_TRACE_MODE is '$mode', not names or causes"
}

# The causes are the hold script's own, so that the two cannot drift apart.
# The script defines its classifier and calls it once for each cell in the
# same run, so the classifier is watched from the moment it is defined.
proc report_cause {command code result operation} {
  if {$code != 0} {
    return
  }
  set inst [lindex $command 1]
  set group [expr {$result eq "other" ? $::other_group : "-"}]
  puts "hold_trace: cause\t[$inst getName]\t$result\t$group"
}

proc watch_classifier {command code result operation} {
  if {[lindex $command 1] eq "cause_of"} {
    trace add execution cause_of leave report_cause
  }
}
trace add execution proc leave watch_classifier

foreach name {METRICS_DEF METRICS_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    trace_fail "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] cannot be read"
  }
}

# The hold script ends the session itself with its verdict.
source [file join $metrics_dir hold.tcl]
trace_fail "the hold script returned without a verdict"
