# ============================================================================
# port_registers.tcl : host port registers against the west pins
# ============================================================================
#
# The host ports have 650 ps of the host's own delay on either side, which
# leaves the block 259 ps a cycle for each port path (229 ps at 0.909 ns
# after the setup uncertainty). Each host input therefore goes straight
# into a register, and each host output comes straight from one, and after
# global placement those registers are moved against their own pins:
#
# - an input's registers and an output's register take the pin's height,
#   one after another from the core's west edge;
# - a request head flop also takes its load-enable multiplexer, with any
#   buffers or inverters that a repair put between them, and, where it
#   serves this bit alone, the refill multiplexer and the second entry's
#   flop, so that host_req_ready passes one gate and the enable tree before
#   the head, and the data leave from the pin.
#
# The cells are legalized by the detailed placement that follows.

# The flow sources this file inside a procedure, so what the procedures
# below share lives in the global namespace.
set block [ord::get_db_block]
set ::port_core        [$block getCoreArea]
set ::port_edge_margin [ord::microns_to_dbu 0.5]
set ::port_row_end     [dict create]
set ::port_head_bits   {}

proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"}
}

proc is_block {inst} {
  [$inst getMaster] isBlock
}

# Loads of a net, through buffers and inverters that drive it alone.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The cell that drives a net, or "".
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Combinational cells whose output goes only to the given instance.
proc serves_only {cell target} {
  set net [output_net $cell]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [loads_of $net]
  expr {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $target}
}

proc place_in_row {inst y} {
  set x [expr {[dict exists $::port_row_end $y] ? [dict get $::port_row_end $y] : [$::port_core xMin] + $::port_edge_margin}]
  $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
  dict set ::port_row_end $y [expr {$x + [[$inst getMaster] getWidth]}]
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match host_* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]

  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend cells $inst
      }
    }
  } else {
    set driver [driver_of $net]
    # through buffers and inverters, the repair's clock-style inverters
    # (CKINVDC) among them
    while {$driver ne "" && [regexp {^(BUF|INV|CKINVDC)} [[$driver getMaster] getName]]} {
      set cells [linsert $cells 0 $driver]
      set driver [driver_of [input_net $driver A]]
    }
    if {$driver ne "" && [is_register $driver]} {
      set cells [linsert $cells 0 $driver]
      # head flops of the request channel: the enable multiplexer, then
      # the refill multiplexer and second entry where they serve this bit
      if {[string match u_tag_alloc.u_request.host_req_* [$driver getName]]} {
        # through buffers and inverters that a repair during global
        # placement put between the multiplexer and the flop for this bit
        set load $driver
        set mux  [driver_of [input_net $driver D]]
        while {$mux ne "" && [regexp {^(BUF|INV|CKINVDC)} [[$mux getMaster] getName]] && [serves_only $mux $load]} {
          lappend cells $mux
          set load $mux
          set mux  [driver_of [input_net $mux A]]
        }
        if {$mux ne "" && ![is_register $mux] && ![is_block $mux]} {
          lappend cells $mux
          foreach iterm [$mux getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set refill [driver_of [$iterm getNet]]
            if {$refill eq "" || $refill eq $driver || [is_block $refill]} continue
            if {![is_register $refill] && [serves_only $refill $mux]} {
              lappend cells $refill
              foreach refill_iterm [$refill getITerms] {
                if {![$refill_iterm isInputSignal] || [$refill_iterm getNet] eq "NULL"} continue
                set second [driver_of [$refill_iterm getNet]]
                if {$second ne "" && [string match u_tag_alloc.u_request.second_* [$second getName]]} {
                  lappend cells $second
                }
              }
            }
          }
        }
      }
    }
  }
  if {[llength $cells] && [string match u_tag_alloc.u_request.host_req_* [[lindex $cells 0] getName]]} {
    lappend ::port_head_bits $cells
    continue
  }
  foreach inst $cells {
    if {[$inst isFixed]} continue
    place_in_row $inst $y
    incr moved
  }
}

# ---------------------------------------------------------------- request head block
# The head bits sit in one compact block against the west edge, centred on
# the host_req_ready pin, two bits to a row, so that the enable tree from
# host_req_ready to the head multiplexers stays short and balanced; the
# data then run to their pins from registers.
set ready   [$block findBTerm host_req_ready]
set box     [$ready getBBox]
set ready_y [expr {([$box yMin] + [$box yMax]) / 2}]
set row_height [[[lindex [lindex $::port_head_bits 0] 0] getMaster] getHeight]
set rows    [expr {([llength $::port_head_bits] + 1) / 2}]
set bottom  [expr {max($ready_y - $rows * $row_height / 2, [$::port_core yMin])}]
set half_width 0
foreach bit $::port_head_bits {
  set width 0
  foreach inst $bit {
    incr width [[$inst getMaster] getWidth]
  }
  set half_width [expr {max($half_width, $width)}]
}
set index 0
foreach bit $::port_head_bits {
  set row [expr {$index / 2}]
  set y   [expr {$bottom + $row * $row_height}]
  set x   [expr {[$::port_core xMin] + $::port_edge_margin + ($index % 2) * $half_width}]
  foreach inst $bit {
    if {![$inst isFixed]} {
      $inst setLocation $x $y
      incr moved
    }
    incr x [[$inst getMaster] getWidth]
  }
  incr index
}

# ---------------------------------------------------------------- enable gate copies
# head_enable.tcl gave each group of rows its own copy of the enable gate
# and its inverter; each copy sits east of its group.
set copies 0
foreach inst [$block getInsts] {
  if {![regexp {_head_enable_([0-9]+)$} [$inst getName] -> group]} continue
  set group_y [expr {$bottom + ($group * $::env(HEAD_ENABLE_ROWS) + $::env(HEAD_ENABLE_ROWS) / 2) * $row_height}]
  set x [expr {[$::port_core xMin] + $::port_edge_margin + 2 * $half_width + ([string match *inverter* [$inst getName]] ? 2 : 0) * $row_height}]
  $inst setLocation $x $group_y
  incr moved
  incr copies
}

# ---------------------------------------------------------------- buffers left behind
# Timing-driven global placement may have buffered nets of the block while
# its cells stood elsewhere. Each buffer or inverter that drives a cell of
# the block, and the chain of such cells before it, moves beside the cell
# that it drives.
set block_cells [dict create]
foreach bit $::port_head_bits {
  foreach inst $bit {
    dict set block_cells [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[regexp {_head_enable_[0-9]+$} [$inst getName]]} {
    dict set block_cells [$inst getName] 1
  }
}
set pulled 0
foreach name [dict keys $block_cells] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set load   $inst
    set driver [driver_of [$iterm getNet]]
    set depth  0
    while {$driver ne "" && $depth < 4 && ![dict exists $block_cells [$driver getName]] \
             && [regexp {^(BUF|INV)} [[$driver getMaster] getName]] && ![$driver isFixed]} {
      lassign [$load getLocation] x y
      $driver setLocation [expr {$x + [[$load getMaster] getWidth]}] $y
      dict set block_cells [$driver getName] 1
      incr pulled
      set load   $driver
      set driver [driver_of [input_net $driver A]]
      incr depth
    }
  }
}
puts "port registers: $pulled buffers and inverters pulled in beside the head block"

# The cells that host_req_ready drives sit east of the block's centre.
set centre_y [expr {$bottom + $rows * $row_height / 2}]
set centre_x [expr {[$::port_core xMin] + $::port_edge_margin + 2 * $half_width}]
foreach iterm [loads_of [$ready getNet]] {
  set inst [$iterm getInst]
  if {[$inst isFixed]} continue
  $inst setLocation $centre_x $centre_y
  incr moved
}
puts "port registers: $moved cells moved against the host pins, [llength $::port_head_bits] request head bits in a block of $rows rows, $copies enable gate copies"

# ---------------------------------------------------------------- scan enable buffers
# The scan enable tree was clustered before the port registers moved, so a
# leaf buffer can be left far from registers now at the pins, with a slow
# SE edge there. Each tree buffer moves to the centre of its loads, leaves
# first.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_buffer_([0-9]+)_[0-9]+$} [$inst getName] -> level]} {
    lappend tree_buffers [list $level $inst]
  }
}
set recentred 0
foreach entry [lsort -integer -index 0 $tree_buffers] {
  set inst  [lindex $entry 1]
  set loads [loads_of [output_net $inst]]
  if {![llength $loads]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}] \
                    [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
  incr recentred
}
puts "port registers: $recentred scan enable buffers moved to the centre of their loads"
