# ==============================================================================
# path_families.tcl
# Worst setup paths grouped by family
# ==============================================================================

# A family is the start unit, the end unit and whether a macro starts or
# ends the path. Each endpoint counts once, with its worst path.
foreach library $::env(FAMILY_LIBS) {
  read_liberty $library
}
read_db $::env(FAMILY_ODB)
# After the tree, the constraints set port delays against the built tree.
if {$::env(FAMILY_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FAMILY_SDC)
source $::env(FAMILY_RC)
estimate_parasitics -$::env(FAMILY_PARASITICS)

set slack_limit $::env(FAMILY_SLACK_PS)
set path_limit 20000

proc unit_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return [list port 0]
  }
  set name [get_full_name $cell]
  set macro [get_property $cell is_macro]
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return [list $unit $macro]
  }
  return [list top $macro]
}

# Paths
set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
  -slack_max $slack_limit -sort_by_slack]
if {[llength $ends] >= $path_limit} {
  error "path_families: $path_limit paths reached; lower FAMILY_SLACK_PS"
}

# Families
set families [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  lassign [unit_of [get_property $end startpoint]] start start_macro
  lassign [unit_of [get_property $end endpoint]] finish end_macro
  set through [expr {$start_macro ? "from macro" : ($end_macro ? "to macro" : "")}]
  set key [list $start $finish $through]
  if {![dict exists $families $key]} {
    dict set families $key [list 0 $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  set entry [dict get $families $key]
  lset entry 0 [expr {[lindex $entry 0] + 1}]
  dict set families $key $entry
}

# Report
puts [format "path_families: %d endpoints within %s ps, %d families, %s parasitics" \
  [llength $ends] $slack_limit [dict size $families] $::env(FAMILY_PARASITICS)]
puts [format "%-22s %-22s %-10s %9s %10s  %s" start end macro endpoints "worst ps" "worst path"]
set rows {}
dict for {key entry} $families {
  lappend rows [concat $key $entry]
}
foreach row [lsort -real -index 4 $rows] {
  lassign $row start finish through count slack from to
  puts [format "%-22s %-22s %-10s %9d %10.1f  %s -> %s" $start $finish \
    [expr {$through eq "" ? "-" : $through}] $count $slack $from $to]
}

# The report judges nothing; the run ends on the database's placement.
check_run -last {placement}
