# ==============================================================================
# scan_swap.tcl
# Plain flops to scan flops, scan enable connected
# ==============================================================================

# The kit's scan_replace crashes on this library, and dbInst swapMaster
# refuses masters with more pins, so each flop is rebuilt under its own name
# with its nets. SI stays open until the chains are stitched after placement.
# Flops with an asynchronous reset (the synchronizers) have no scan twin and
# stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: the block has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([LRS]L?)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# Placement must not buffer scan_en, because the stitch builds its tree by
# location once the chains are known.
$scan_en_net setDoNotTouch 1

global_connect
puts "scan_swap: $swapped flops swapped to scan flops, $kept other sequential cells kept"
