# ============================================================================
# head_enable.tcl : one enable gate for each group of request head bits
# ============================================================================
#
# host_req_ready passes one gate, with the head's valid, to the enable of
# every head multiplexer of the request channel, directly and through one
# inverter. Synthesis gives that gate a single copy with a load on every
# bit, which repair then buffers along the whole head. Here, before
# placement, the gate and its inverter are copied for each group of
# HEAD_ENABLE_ROWS rows of the head block (two bits to a row, in the order
# of port_registers.tcl), so that the ready input reaches every head
# multiplexer through the same two stages. The function is unchanged; the
# equivalence check of the routed netlist covers it.

set block [ord::get_db_block]

proc head_enable_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The driver of a net, looking back through buffers that a repair before
# this step may have put on the enable nets.
proc head_enable_source {net} {
  set driver [head_enable_driver $net]
  while {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set driver [head_enable_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

# A net and every net that buffers drive from it.
proc head_enable_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [head_enable_output $inst]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc head_enable_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# head flops in the order of the pins
set heads {}
foreach bterm [$block getBTerms] {
  if {![string match host_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [head_enable_driver [$bterm getNet]]
  while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set driver [head_enable_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "" && [string match u_tag_alloc.u_request.host_req_* [$driver getName]]} {
    lappend heads $driver
  }
}

# the gate that host_req_ready drives, at a head multiplexer
set ready_net [[$block findBTerm host_req_ready] getNet]
set ready_loads {}
foreach iterm [$ready_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ready_loads [$iterm getInst]
  }
}
set enable_gate ""
foreach head $heads {
  set mux [head_enable_driver [[$head findITerm D] getNet]]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [head_enable_source [$iterm getNet]]
    if {$driver in $ready_loads} {
      set enable_gate $driver
    }
  }
}
if {$enable_gate eq ""} {
  error "head enable: no gate from host_req_ready reaches a head multiplexer"
}
set enable_net   [head_enable_output $enable_gate]
set enable_nets  [head_enable_tree $enable_net]
set inverter     ""
set inverted_nets {}
set inverter_nets {}
foreach net $enable_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {INV} [[$inst getMaster] getName]]} {
      if {$inverter eq ""} {
        set inverter     $inst
        set inverted_net [head_enable_output $inst]
      }
      set out [head_enable_output $inst]
      lappend inverter_nets $out
      set inverted_nets [concat $inverted_nets [head_enable_tree $out]]
    }
  }
}

set group_bits [expr {2 * $::env(HEAD_ENABLE_ROWS)}]
set copies 0
set moved  0
for {set index 0} {$index < [llength $heads]} {incr index} {
  set group [expr {$index / $group_bits}]
  if {$index % $group_bits == 0} {
    set gate_copy [odb::dbInst_create $block [$enable_gate getMaster] "[$enable_gate getName]_head_enable_$group"]
    set gate_net  [odb::dbNet_create $block "[$enable_net getName]_head_enable_$group"]
    foreach iterm [$enable_gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$gate_copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$gate_copy findITerm [[$iterm getMTerm] getName]] connect $gate_net
      }
    }
    incr copies
    if {$inverter ne ""} {
      set inverter_copy [odb::dbInst_create $block [$inverter getMaster] "[$inverter getName]_inverter_head_enable_$group"]
      set inverter_net  [odb::dbNet_create $block "[$inverted_net getName]_head_enable_$group"]
      foreach iterm [$inverter_copy getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
          $iterm connect $gate_net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $inverter_net
        }
      }
      incr copies
    }
  }
  set mux [head_enable_driver [[[lindex $heads $index] findITerm D] getNet]]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] in $enable_nets} {
      $iterm disconnect
      $iterm connect $gate_net
      incr moved
    } elseif {$inverter ne "" && [$iterm getNet] in $inverted_nets} {
      $iterm disconnect
      $iterm connect $inverter_net
      incr moved
    }
  }
}
set gate_name     [$enable_gate getName]
set inverter_name [expr {$inverter eq "" ? "no inverter" : [$inverter getName]}]

# buffers and inverters left without a load
set unloaded 0
foreach net [lreverse [concat $enable_nets $inverted_nets]] {
  set driver [head_enable_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
  if {[regexp {^INV} [[$driver getMaster] getName]] && $net ni $inverter_nets} continue
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr unloaded
  }
}

puts "head enable: $gate_name and $inverter_name copied $copies times for [llength $heads] head bits, $moved pins moved, $unloaded buffers and inverters removed"
