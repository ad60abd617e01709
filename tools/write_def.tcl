# ==============================================================================
# write_def.tcl
# DEF of a database, with its blockages
# ==============================================================================

foreach name {WRITE_DEF_ODB WRITE_DEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_def: $name is not set"
    exit 1
  }
}
if {![file readable $::env(WRITE_DEF_ODB)]} {
  puts "write_def: $::env(WRITE_DEF_ODB) cannot be read"
  exit 1
}
read_db $::env(WRITE_DEF_ODB)
set block [ord::get_db_block]
puts "write_def: [llength [$block getInsts]] instances, [llength [$block getObstructions]] obstructions,\
  [llength [$block getBlockages]] placement blockages"
write_def $::env(WRITE_DEF_OUT)
