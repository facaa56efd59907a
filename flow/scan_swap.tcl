# ============================================================================
# scan_swap.tcl : plain flops to scan flops after the floorplan
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Synchronizer first stages stay plain flops and join no chain, so that
# each takes one foreign signal and feeds only its second stage.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size suffix]} continue

  set name [$inst getName]
  set plain 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${size}_$suffix]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "scan swap: $swapped flops take scan twins, $kept synchronizer stages stay plain"
