# ==============================================================================
# enable_paths.tcl
# Clock gate enables read again with the tree built
# ==============================================================================

# Each register gate's enable slack with propagated clocks, worst first. A
# gate that misses is reported with its path start; the group is taken out
# of gating by the next synthesis, not mended here.
set enable_rows {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"] {
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    continue
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  lappend enable_rows [list $slack [get_full_name $pin] $start]
}
set enable_rows [lsort -real -index 0 $enable_rows]
set missed 0
foreach row $enable_rows {
  if {[lindex $row 0] < 0} {
    incr missed
  }
}
puts "enable_paths: [llength $enable_rows] clock gate enables, $missed missing, worst [lrange [lindex $enable_rows 0] 0 2]"
foreach row [lrange $enable_rows 0 9] {
  puts [format "enable_paths: %8.1f ps  %s  from %s" {*}$row]
}
