# ==============================================================================
# common.tcl
# Shared input handling of the metric scripts
# ==============================================================================

set metric_failures {}

proc abort {check message} {
  puts "FAIL $check: $message"
  exit 2
}

proc need_env {check name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort $check "$name is not set"
  }
  return $::env($name)
}

proc need_file {check name} {
  set path [need_env $check $name]
  if {![file readable $path] || [file size $path] == 0} {
    abort $check "$name $path cannot be read"
  }
  return $path
}

proc optional_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set macro_masters {fakeregfile_64x64 fakeram_256x64}

proc platform_dir {check} {
  set flow_home [need_env $check FLOW_HOME]
  set platform $flow_home/platforms/asap7
  if {![file isdirectory $platform]} {
    abort $check "no ASAP7 platform in $flow_home"
  }
  return $platform
}

proc read_kit_lefs {check} {
  global macro_masters
  set lef_dir [platform_dir $check]/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
}

# Liberty of one corner (SS, TT or FF) in every threshold flavour. The macros
# have one typical view, which serves at every corner.
proc corner_libs {check corner} {
  global macro_masters
  set lib_dir [platform_dir $check]/lib/NLDM
  set libs {}
  # releases as the platform's own corner lists name them
  set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $releases {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        abort $check "expected one $group $vt $corner Liberty, found [llength $found]"
      }
      lappend libs {*}$found
    }
  }
  foreach macro $macro_masters {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

# A DEF, or a database that the router itself wrote
proc read_layout {check path} {
  if {[string match *.odb $path]} {
    if {[catch {read_db $path} message]} {
      abort $check "$path cannot be read as a database: $message"
    }
    return
  }
  read_kit_lefs $check
  if {[catch {read_def $path} message]} {
    abort $check "$path cannot be read as DEF: $message"
  }
  if {[ord::get_db_block] eq "NULL"} {
    abort $check "$path holds no design"
  }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

proc judge {check ok message} {
  global metric_failures
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  MISS  $message"
    lappend metric_failures $message
  }
}

proc finish {check summary} {
  global metric_failures
  if {[llength $metric_failures]} {
    puts "FAIL $check: [llength $metric_failures] limit(s) missed, $summary"
    exit 1
  }
  puts "PASS $check: $summary"
  exit 0
}

proc um2 {area} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $units / $units}]
}

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}
