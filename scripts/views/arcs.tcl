# ==============================================================================
# arcs.tcl
# Liberty model's boundary arcs against flat timing
# ==============================================================================

foreach name {VIEWS_ARCS_SIDE VIEWS_TOP VIEWS_CORNER VIEWS_LIBS VIEWS_SDC VIEWS_FLAT VIEWS_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_arcs: $name is not set"
    exit 1
  }
}
set side   $::env(VIEWS_ARCS_SIDE)
set top    $::env(VIEWS_TOP)
set corner $::env(VIEWS_CORNER)

proc fail {message} {
  puts "views_arcs: FAIL $message"
  exit 1
}

# Port paths are grouped by the clock port that the model relates them to,
# so half_clk counts as core_clk.
set ca_a    {ca_a_word[*] ca_a_valid}
set ca_b    {ca_b_word[*] ca_b_valid}
set engine  {eng_req_valid eng_req_data[*] eng_rsp_ready eng_pred_ready eng_req_ready eng_rsp_valid
  eng_rsp_data[*] eng_pred_valid eng_pred_data[*]}
set core    {scan_in[*] half_clk_phase scan_out[*]}
set resets  {rst_n ca_a_rst_n ca_b_rst_n}
set classes {core_clk ca_clk_a ca_clk_b}
set members(core_clk) core_clk
set members(ca_clk_a) ca_clk_a
set members(ca_clk_b) ca_clk_b

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# The func view as whole commands
set in [open $::env(VIEWS_SDC)]
set sdc [read $in]
close $in
set commands {}
set command ""
foreach line [split $sdc "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    lappend commands $command
    set command ""
  }
}
foreach kind {setup hold} {
  if {![regexp "set_clock_uncertainty -$kind (\\S+) " $sdc -> uncertainty($kind)]} {
    fail "the view sets no $kind uncertainty"
  }
}

# ------------------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------------------

proc worst {args} {
  set least ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$least eq "" || $slack < $least} { set least $slack }
  }
  return $least
}

# One line a port and clock: pass, port, direction, clock, setup, hold
proc port_slacks {pass} {
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach class $::classes {
      set clocks [get_clocks $::members($class)]
      if {$direction eq "input"} {
        set late  [worst -from $port -to $clocks -path_delay max]
        set early [worst -from $port -to $clocks -path_delay min]
      } else {
        set late  [worst -from $clocks -to $port -path_delay max]
        set early [worst -from $clocks -to $port -path_delay min]
      }
      if {$late eq "" && $early eq ""} continue
      lappend lines [list $pass $name $direction $class $late $early]
    }
  }
  return $lines
}

# Every port is cleared against every clock, so the timer's warning for a
# delay that was never set is silenced.
suppress_message STA 3442
proc clear_delays {} {
  foreach port [all_inputs] {
    foreach clock [all_clocks] { unset_input_delay -clock $clock $port }
  }
  foreach port [all_outputs] {
    foreach clock [all_clocks] { unset_output_delay -clock $clock $port }
  }
}

# Every port delay at zero against its clock port, the resets against all
# three clocks
proc zero_delays {} {
  foreach {ports clock} [list $::ca_a ca_clk_a $::ca_b ca_clk_b] {
    set_input_delay 0 -clock $clock [get_ports $ports]
  }
  set_input_delay 0 -clock core_clk [get_ports -filter "direction == input" [concat $::engine $::core]]
  set_output_delay 0 -clock core_clk [get_ports -filter "direction == output" [concat $::engine $::core]]
  set_input_delay 0 -clock core_clk [get_ports $::resets]
  set_input_delay 0 -clock ca_clk_a -add_delay [get_ports $::resets]
  set_input_delay 0 -clock ca_clk_b -add_delay [get_ports $::resets]
}

proc open_crossings {} {
  foreach ca {ca_clk_a ca_clk_b} {
    unset_path_exceptions -from [get_clocks $ca] -to [get_clocks core_clk]
    unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks $ca]
  }
}

# ------------------------------------------------------------------------------
# Flat figures
# ------------------------------------------------------------------------------

if {$side eq "flat"} {
  foreach name {VIEWS_ODB VIEWS_SPEF} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
  set members(core_clk) {core_clk half_clk}
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Port budgets as the view gives them
  set lines [port_slacks func]

  # Arrival at the registers that the port delays count from
  foreach {match clock name} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} $sdc] {
    set pin [get_pins $name]
    lappend lines [list reference $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }

  clear_delays
  zero_delays
  lappend lines {*}[port_slacks zero]

  # Worst path between registers of each clock group
  foreach class $classes {
    set least ""
    foreach end [find_timing_paths -from [get_clocks $members($class)] -to [get_clocks $members($class)] \
        -path_delay max -group_path_count 50 -endpoint_path_count 1] {
      set from [get_full_name [get_property $end startpoint]]
      set to   [get_full_name [get_property $end endpoint]]
      if {[string first / $from] < 0 || [string first / $to] < 0} continue
      set slack [get_property $end slack]
      if {$least eq "" || $slack < $least} { set least $slack }
    }
    if {$least eq ""} { fail "no path inside $class" }
    lappend lines [list internal $class $least]
  }
  with_output_to_variable report { report_clock_min_period }
  foreach clock [concat $classes half_clk] {
    if {![regexp "(?n)^$clock period_min = (\\S+)" $report -> period]} { fail "no least period of $clock" }
    lappend lines [list period $clock $period]
  }

  open_crossings
  lappend lines {*}[port_slacks open]

  # Clock tree without derates, as the model's clock tree arcs are written
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  with_output_to_variable report { report_clock_latency -digits 2 }
  foreach class $classes {
    set low ""
    set high ""
    foreach clock $members($class) {
      set start [string first "Clock $clock\n" $report]
      if {$start < 0} { fail "no latency of $clock" }
      set section [string range $report $start end]
      set next [string first "\nClock " $section 1]
      if {$next > 0} { set section [string range $section 0 $next] }
      if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $section -> early late]} {
        fail "no latency line of $clock"
      }
      set low  [expr {$low eq "" ? $early : min($low, $early)}]
      set high [expr {$high eq "" ? $late : max($high, $late)}]
    }
    lappend lines [list latency $class $low $high]
  }

  set out [open $::env(VIEWS_FLAT) w]
  puts $out [join $lines "\n"]
  close $out
  puts "views_arcs: wrote $::env(VIEWS_FLAT), [llength $lines] lines"
  exit 0
}

if {$side ne "model"} { fail "unknown side $side" }

# ------------------------------------------------------------------------------
# Model in a top of its own
# ------------------------------------------------------------------------------

foreach name {VIEWS_LIB VIEWS_NETLIST} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(VIEWS_FLAT)]} { fail "no flat figures in $::env(VIEWS_FLAT)" }
set in [open $::env(VIEWS_FLAT)]
set flat_lines [split [string trim [read $in]] "\n"]
close $in
foreach line $flat_lines {
  switch [lindex $line 0] {
    reference { set reference([lindex $line 1]) [expr {([lindex $line 2] + [lindex $line 3]) / 2}] }
    internal  { set internal([lindex $line 1]) [lindex $line 2] }
    period    { set least_period([lindex $line 1]) [lindex $line 2] }
    latency   { set flat_latency([lindex $line 1]) [lrange $line 2 3] }
    default   { set flat([join [lrange $line 0 3] ,]) [lrange $line 4 5] }
  }
}

read_liberty $::env(VIEWS_LIB)
set in [open $::env(VIEWS_NETLIST)]
set text [read $in]
close $in
if {![regexp "module $top \\(\[^;\]*\\);(.*?)\\n\\s*\\n" $text -> body]} { fail "no module $top in the netlist" }
set ports [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\w+;} $body]
set names [lmap line $ports { string trimright [lindex $line end] {;} }]
file mkdir $::env(VIEWS_WORK)
set wrapper [file join $::env(VIEWS_WORK) arcs_top_$corner.v]
set out [open $wrapper w]
puts $out "module arcs_top ([join $names {, }]);"
foreach line $ports { puts $out "  [string trim $line]" }
puts $out "  $top u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design arcs_top

# The view's commands on ports and clocks are kept. Those on the block's
# pins, its macros and half_clk have no object in the model. A port delay
# that counts from a reference register counts from the clock port here,
# with the register's arrival added, midway between early and late.
foreach {match variable clock} [regexp -all -inline {set (\w+) \[list -clock (\w+) -reference_pin} $sdc] {
  if {![info exists reference($clock)]} { fail "the flat figures give no reference arrival of $clock" }
  set insertion($variable) $reference($clock)
}
set model_sdc {}
foreach command $commands {
  if {[regexp {^\s*set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $command -> kind variable bound value ports]} {
    set sign [expr {$kind eq "input" ? "+" : "-"}]
    append model_sdc "set_${kind}_delay -clock core_clk -$bound \[expr {$value $sign $insertion($variable)}\] $ports"
  } elseif {![regexp {get_pins|get_lib_cells|typical_macros|create_generated_clock} $command]} {
    append model_sdc $command
  }
}
set path [file join $::env(VIEWS_WORK) arcs_$corner.sdc]
set out [open $path w]
puts -nonewline $out $model_sdc
close $out
read_sdc $path

# ------------------------------------------------------------------------------
# Model figures
# ------------------------------------------------------------------------------

# The engine ports are registered on half_clk, which the model folds into
# core_clk, so the view's budgets hold over two core cycles.
set lines [port_slacks single]
set engine_in  [get_ports -filter "direction == input" $engine]
set engine_out [get_ports -filter "direction == output" $engine]
set_multicycle_path 2 -setup -from $engine_in
set_multicycle_path 1 -hold -from $engine_in
set_multicycle_path 2 -setup -to $engine_out
set_multicycle_path 1 -hold -to $engine_out
lappend lines {*}[port_slacks func]

unset_path_exceptions -from $engine_in
unset_path_exceptions -to $engine_out
clear_delays
zero_delays
lappend lines {*}[port_slacks zero]
open_crossings
lappend lines {*}[port_slacks open]
foreach line $lines {
  set model([join [lrange $line 0 3] ,]) [lrange $line 4 5]
}

# ------------------------------------------------------------------------------
# Arc table
# ------------------------------------------------------------------------------

# Slack with zero port delays turned back into the arc's own figure: setup
# and hold at an input, clock to output at an output, with the view's
# margins taken off.
proc figure {direction class side slack} {
  if {$slack eq ""} { return "" }
  set period [get_property [get_clocks $class] period]
  if {$side eq "late"} { return [expr {$period - $::uncertainty(setup) - $slack}] }
  if {$direction eq "input"} { return [expr {-$::uncertainty(hold) - $slack}] }
  return [expr {$slack + $::uncertainty(hold)}]
}

proc group_of {port} { regsub {\[\d+\]$} $port {[*]} }

# Worst of a bus: the largest setup, hold and latest output, the earliest
# output
proc worse {direction side a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  if {$direction eq "output" && $side eq "early"} { return [expr {min($a, $b)}] }
  return [expr {max($a, $b)}]
}

proc cell {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }
proc difference {a b} { expr {$a eq "" || $b eq "" ? "-" : [format %+.1f [expr {$a - $b}]]} }
proc row {corner name class kind model flat} {
  puts [format "views_arcs: %-3s %-18s %-8s %-6s %9s %9s %8s" $corner $name $class $kind \
    [cell $model] [cell $flat] [difference $model $flat]]
}

set missing {}
set groups {}
foreach key [lsort [array names model zero,*]] {
  lassign [split $key ,] pass port direction class
  if {![info exists flat($key)]} {
    lappend missing "$port $class"
    continue
  }
  set group [list [group_of $port] $direction $class]
  if {![info exists rows($group)]} {
    lappend groups $group
    set rows($group) {{} {} {} {}}
  }
  lassign $rows($group) model_late model_early flat_late flat_early
  foreach side {late early} index {0 1} {
    set model_$side [worse $direction $side [set model_$side] [figure $direction $class $side [lindex $model($key) $index]]]
    set flat_$side  [worse $direction $side [set flat_$side]  [figure $direction $class $side [lindex $flat($key) $index]]]
  }
  set rows($group) [list $model_late $model_early $flat_late $flat_early]
}
foreach key [array names flat zero,*] {
  if {![info exists model($key)]} { lappend missing "[lindex [split $key ,] 1] [lindex [split $key ,] 3] (flat only)" }
}

if {[llength $missing]} { fail "arcs on one side only: [lrange $missing 0 9]" }
if {[llength $groups] == 0} { fail "no arcs compared" }

puts "views_arcs: $corner arcs in ps, model, flat, model less flat"
foreach group [lsort $groups] {
  lassign $group port direction class
  lassign $rows($group) model_late model_early flat_late flat_early
  set kinds [expr {$direction eq "input" ? {setup hold} : {max min}}]
  foreach kind $kinds model_value [list $model_late $model_early] flat_value [list $flat_late $flat_early] {
    if {$model_value eq "" && $flat_value eq ""} continue
    row $corner $port $class $kind $model_value $flat_value
  }
}

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# The model's minimum period is set against the flat least period of the
# clock, and the worst slack between its registers is logged beside it. The
# clock tree arcs are read at the slew that the clock pin has in the top,
# with the driver's delay added, against the flat latency. Both sides are
# without derates, as the model's clock tree arcs are written.
set in [open $::env(VIEWS_LIB)]
set liberty [read $in]
close $in
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc table_at {liberty pin type slew} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $pin -> template values]} { fail "no $type table" }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $liberty -> index]} { fail "no template $template" }
  set index  [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

foreach class $classes {
  set pattern [string map [list CLASS $class] {pin\("CLASS"\)(.*?)\n    \}}]
  if {![regexp $pattern $liberty -> pin]} { fail "no pin $class in the model" }
  if {![regexp {minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)} $pin -> period]} {
    fail "no minimum_period on $class in the model"
  }
  row $corner $class $class period $period $least_period($class)

  set clock_pin [get_pins u_block/$class]
  set early [expr {[get_property $clock_pin arrival_min_rise] \
    + [table_at $liberty $pin min_clock_tree_path [get_property $clock_pin slew_min_rise]]}]
  set late  [expr {[get_property $clock_pin arrival_max_rise] \
    + [table_at $liberty $pin max_clock_tree_path [get_property $clock_pin slew_max_rise]]}]
  lassign $flat_latency($class) flat_early flat_late
  row $corner $class $class early $early $flat_early
  row $corner $class $class late $late $flat_late
}
foreach class $classes {
  puts [format "views_arcs: %-3s %s worst flat slack between its own registers and latches %.1f ps" \
    $corner $class $internal($class)]
}
puts [format "views_arcs: %-3s half_clk flat least period %.1f ps, not in the model" $corner $least_period(half_clk)]

# ------------------------------------------------------------------------------
# Crossing bounds
# ------------------------------------------------------------------------------

# Port paths whose slack moves when the crossing bounds are taken off
foreach name {model flat} {
  foreach key [lsort [array names $name zero,*]] {
    set other "open,[join [lrange [split $key ,] 1 end] ,]"
    if {![info exists ${name}($other)]} { fail "$name gives no figure for $other" }
    set before [set ${name}($key)]
    set after [set ${name}($other)]
    if {$before ne $after} {
      set budgets "func,[join [lrange [split $key ,] 1 end] ,]"
      set with_budgets [expr {[info exists ${name}($budgets)] ? [lmap value [set ${name}($budgets)] {cell $value}] : "-"}]
      puts "views_arcs: $corner crossing bound on the $name path [lrange [split $key ,] 1 end],\
        slack [lmap value $before {cell $value}] with it, [lmap value $after {cell $value}] without,\
        $with_budgets under the view's budgets"
    }
  }
}

# ------------------------------------------------------------------------------
# Engine ports under the view's budgets
# ------------------------------------------------------------------------------

# Flat, and the model with one and with two core cycles
foreach key [lsort [array names flat func,*]] {
  lassign [split $key ,] pass port direction class
  if {[lsearch -exact $engine [group_of $port]] < 0 && [lsearch -exact $engine $port] < 0} continue
  set group [list [group_of $port] $direction]
  foreach name {flat single func} source [list flat($key) model(single,$port,$direction,$class) model($key)] {
    if {![info exists $source]} { fail "no $name figure for $port" }
    foreach side {late early} value [set $source] {
      if {$value eq ""} continue
      set slot $group,$name,$side
      set budget($slot) [expr {[info exists budget($slot)] ? min($budget($slot), $value) : $value}]
    }
  }
  set budget_groups($group) 1
}
puts "views_arcs: $corner engine slack in ps under the view's budgets, flat, model over one cycle, model over two"
foreach group [lsort [array names budget_groups]] {
  foreach side {late early} kind {setup hold} {
    set values {}
    foreach name {flat single func} {
      lappend values [expr {[info exists budget($group,$name,$side)] ? [cell $budget($group,$name,$side)] : "-"}]
    }
    puts [format "views_arcs: %-3s %-16s %-6s %-5s %9s %9s %9s" $corner {*}$group $kind {*}$values]
  }
}

puts "views_arcs: $corner [llength [array names model zero,*]] port arcs compared"
