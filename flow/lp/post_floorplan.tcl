# ==============================================================================
# post_floorplan.tcl
# Scan flop swap, clock gate test enables
# ==============================================================================

source $::env(TYPHOON_FLOW)/post_floorplan.tcl

# Register clock gates
# Synthesis ties each inferred gate's test enable low. Every gate of a
# register group takes scan_en, so that its registers shift. The macro
# clock gates of the RTL already have it.
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
$scan_en_net setDoNotTouch 0
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_en_net} {
    continue
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      }
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_en_net
  incr joined
}

# Tie cells left without a load go.
set removed 0
foreach tie [lsort -unique $ties] {
  if {![regexp {^TIE} [[$tie getMaster] getName]]} {
    error "post_floorplan: a clock gate's test enable was driven by [$tie getName], not a tie cell"
  }
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
$scan_en_net setDoNotTouch 1
puts "post_floorplan: $joined clock gate test enables joined to scan_en, $removed tie cells removed"
