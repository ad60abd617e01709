# ==============================================================================
# netlist.tcl
# Gate-level netlist written from a DEF
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set check netlist

set layout [need_file $check METRICS_DEF]
set output [need_env $check METRICS_NETLIST]

read_layout $check $layout
write_verilog $output
puts "PASS $check: $output written from $layout"
