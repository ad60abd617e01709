# ==============================================================================
# reserve_m7.tcl
# Routing blockages on the top level's M7 tracks
# ==============================================================================

# The top routes on every third M7 track over the block. Each of those
# tracks is an obstruction one wire wide over the whole die, so the router
# keeps the block's own M7 wires a full spacing away from it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set grid [$block findTrackGrid $m7]
set half_width [expr {[$m7 getWidth] / 2}]
set phase $::env(M7_RESERVED_PHASE)

set reserved 0
set index 0
foreach x [$grid getGridX] {
  if {$index % 3 == $phase} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
puts "reserve_m7: $reserved of $index M7 tracks reserved for the top level"
