# ============================================================================
# clock_wire.tcl : routed clock wire by layer and tree level
# ============================================================================

# ---------------------------------------------------------------- limits
# Tree nets belong on the clock layers from CHECK_MIN_LAYER up. Each pin
# may have a landing below them: the via stack from its M1 or M2 shape to
# the first clock layer, which needs about one M3 pitch of M2 and one M4
# pitch of M3 where the nearest tracks are free. The router may take a
# farther track in a crowded row, so the landing is allowed one cell row
# of wire. A stretch of low wire that is longer than that for the pins it
# joins has left the row of its pins and is routing, and none of it may
# lie on a tree net.
set landing_rows 1
set tree_limit   0.0

set failures 0

proc item {label value limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts [format "check  %-50s %14s   %-26s %s" $label $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc um {value} {
  format "%.1f um" $value
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($share * [llength $sorted])) - 1)}]
}

# Closed rectangles {layer x0 y0 x1 y1} touch when they share a point.
proc touching {first second} {
  lassign $first  layer_a ax0 ay0 ax1 ay1
  lassign $second layer_b bx0 by0 bx1 by1
  expr {$layer_a == $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc root_of {index} {
  upvar 1 parent parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

if {[catch {

  # ---------------------------------------------------------------- design
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  if {[file extension $::env(CHECK_DESIGN)] ne ".def"} {
    error "$::env(CHECK_DESIGN) is no DEF"
  }
  read_def $::env(CHECK_DESIGN)
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]

  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
      set level([$layer getName]) [$layer getRoutingLevel]
    }
  }
  set clock_layer $::env(CHECK_MIN_LAYER)
  if {![info exists level($clock_layer)]} {
    error "$clock_layer is no routing layer"
  }
  set clock_level $level($clock_layer)
  set low_names {}
  foreach name $layers {
    if {$level($name) < $clock_level} {
      lappend low_names $name
    }
  }

  set rows [$block getRows]
  if {![llength $rows]} {
    error "the DEF has no rows, so the landing has no measure"
  }
  set row_height [ord::dbu_to_microns [[[lindex $rows 0] getSite] getHeight]]
  set landing    [expr {$landing_rows * $row_height}]

  # ---------------------------------------------------------------- clock nets
  # Each clock is walked from its port through buffers, inverters, muxes
  # and clock gates. A net that feeds any of these is a tree net, and one
  # that feeds only register or macro clock pins is a leaf net. A net
  # behind a clock mux belongs to the first clock listed that reaches it.
  set clocks $::env(CHECK_CLOCKS)
  set clock_of [dict create]
  set level_of [dict create]
  set sink_pins [dict create]
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "no clock port $clock"
    }
    set pending [list [$port getNet]]
    set reached 0
    while {[llength $pending]} {
      set net     [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $clock_of $net]} continue
      dict set clock_of $net $clock
      set feeds_tree 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {![info exists clocked([$master getName])]} {
          set clocked([$master getName]) 0
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
              set clocked([$master getName]) 1
            }
          }
        }
        if {[$master isBlock]} {
          dict lappend sink_pins $net $iterm
          incr reached
          continue
        }
        if {[$master findMTerm GCLK] ne "NULL"} {
          if {$pin ne "CLK"} {
            error "$clock reaches the clock gate [$inst getName] at $pin"
          }
        } elseif {$clocked([$master getName])} {
          if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            puts "note: $clock reaches the data pin [$inst getName]/$pin"
          }
          dict lappend sink_pins $net $iterm
          incr reached
          continue
        }
        set feeds_tree 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
      dict set level_of $net [expr {$feeds_tree ? "tree" : "leaf"}]
    }
    if {!$reached && $clock eq [lindex $clocks 0]} {
      error "$clock reaches no register"
    }
  }

  # ---------------------------------------------------------------- wire by layer
  # Each net's wire is read path by path. Segments give the length per
  # layer. Segments, vias and pin shapes below the clock layers are kept as
  # rectangles, so that the low wire can be cut into connected stretches.
  set decoder [odb::dbWireDecoder]
  set total   [dict create]
  set pieces  {}
  set unrouted {}
  dict for {net clock} $clock_of {
    set tree_level [dict get $level_of $net]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
      continue
    }

    set shapes {}
    set kinds  {}
    $decoder begin $wire
    set layer    ""
    set previous ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      switch -- $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT {
          set layer    [[$decoder getLayer] getName]
          set previous ""
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          lassign [$decoder getPoint] x y
          if {$previous ne ""} {
            lassign $previous px py
            set length [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
            dict set total $clock $tree_level $layer \
              [expr {[dict exists $total $clock $tree_level $layer] ? [dict get $total $clock $tree_level $layer] + $length : $length}]
            if {$level($layer) < $clock_level} {
              lappend shapes [list [list $level($layer) [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]]
              lappend kinds  [list wire $layer $length]
            }
          }
          set previous [list $x $y]
        } \
        $odb::dbWireDecoder_VIA - \
        $odb::dbWireDecoder_TECH_VIA {
          set below $layer
          set layer [[$decoder getLayer] getName]
          lassign $previous x y
          set ends {}
          foreach name [list $below $layer] {
            if {$level($name) < $clock_level} {
              lappend ends [list $level($name) $x $y $x $y]
            }
          }
          if {[llength $ends]} {
            lappend shapes $ends
            lappend kinds  [list via]
          }
        } \
        $odb::dbWireDecoder_RECT - \
        $odb::dbWireDecoder_ITERM - \
        $odb::dbWireDecoder_BTERM - \
        $odb::dbWireDecoder_RULE {
        } \
        default {
          error "unread wire code $opcode on [$net getName]"
        }
    }
    if {![llength $shapes]} continue

    # pins below the clock layers
    set sinks [expr {[dict exists $sink_pins $net] ? [dict get $sink_pins $net] : {}}]
    foreach iterm [$net getITerms] {
      set rects {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        set name [$pin_layer getName]
        if {[info exists level($name)] && $level($name) < $clock_level} {
          lappend rects [list $level($name) [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      if {[llength $rects]} {
        lappend shapes $rects
        lappend kinds  [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {$iterm in $sinks}]]
      }
    }
    foreach bterm [$net getBTerms] {
      set rects {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set name [[$box getTechLayer] getName]
          if {$level($name) < $clock_level} {
            lappend rects [list $level($name) [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      if {[llength $rects]} {
        lappend shapes $rects
        lappend kinds  [list pin [$bterm getName] 0]
      }
    }

    # connected stretches of low wire
    array unset parent
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
      set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        if {[root_of $i] == [root_of $j]} continue
        if {[lindex $kinds $i 0] eq "pin" && [lindex $kinds $j 0] eq "pin"} continue
        foreach first [lindex $shapes $i] {
          foreach second [lindex $shapes $j] {
            if {[touching $first $second]} {
              set parent([root_of $j]) [root_of $i]
              break
            }
          }
        }
      }
    }
    array unset stretch
    for {set i 0} {$i < $count} {incr i} {
      lappend stretch([root_of $i]) [lindex $kinds $i]
    }
    foreach root [array names stretch] {
      set length 0.0
      set pins   {}
      set sink_count 0
      set wired  0
      foreach kind $stretch($root) {
        switch -- [lindex $kind 0] {
          wire {
            set length [expr {$length + [lindex $kind 2]}]
            set wired 1
          }
          via {
            set wired 1
          }
          pin {
            lappend pins [lindex $kind 1]
            incr sink_count [lindex $kind 2]
          }
        }
      }
      if {!$wired} continue
      set landed [expr {[llength $pins] > 0 && $length <= [llength $pins] * $landing + 1e-6}]
      lappend pieces [list $clock $tree_level [$net getName] $length $pins $sink_count $landed]
    }
  }

  if {[llength $unrouted]} {
    error "[llength $unrouted] clock nets have no wire, the first [lindex $unrouted 0]"
  }
  if {![dict size $total]} {
    error "no clock net carries wire"
  }

  # ---------------------------------------------------------------- report
  set tree_nets 0
  dict for {net tree_level} $level_of {
    incr tree_nets [expr {$tree_level eq "tree"}]
  }
  puts [format "note: %s, %d clock nets (%d tree, %d leaf), landing %.3f um a pin, clock layers from %s" \
          [file tail $::env(CHECK_DESIGN)] [dict size $level_of] $tree_nets [expr {[dict size $level_of] - $tree_nets}] \
          $landing $clock_layer]

  # wire per clock, level and layer
  foreach group [concat all $clocks] {
    set group_total 0.0
    foreach tree_level {tree leaf} {
      set level_total 0.0
      foreach layer $layers {
        set length 0.0
        foreach clock [expr {$group eq "all" ? $clocks : [list $group]}] {
          if {[dict exists $total $clock $tree_level $layer]} {
            set length [expr {$length + [dict get $total $clock $tree_level $layer]}]
          }
        }
        set level_total [expr {$level_total + $length}]
        set sum($group,$tree_level,$layer) $length
      }
      foreach layer $layers {
        set share [expr {$level_total > 0 ? 100.0 * $sum($group,$tree_level,$layer) / $level_total : 0.0}]
        puts [format "wire   %-9s %-5s %-4s %12.1f um %6.1f %%" $group $tree_level $layer $sum($group,$tree_level,$layer) $share]
      }
      set sum($group,$tree_level) $level_total
      set group_total [expr {$group_total + $level_total}]
    }
    foreach tree_level {tree leaf} {
      set low 0.0
      foreach layer $low_names {
        set low [expr {$low + $sum($group,$tree_level,$layer)}]
      }
      puts [format "total  %-9s %-5s %-4s %12.1f um, below %s %.1f um" $group $tree_level all $sum($group,$tree_level) $clock_layer $low]
    }
    puts [format "total  %-9s %-5s %-4s %12.1f um" $group all all $group_total]
  }

  # leaf pins
  # A sink's share is the low wire of its stretch over the pins that the
  # stretch joins. A stub is a landing. Longer stretches that join several
  # sinks are runs along the rows.
  foreach group [concat all $clocks] {
    set shares {}
    set stubs  0
    set stub_wire 0.0
    set run_wire  0.0
    foreach piece $pieces {
      lassign $piece clock tree_level net length pins sink_count landed
      if {$tree_level ne "leaf" || ($group ne "all" && $clock ne $group)} continue
      if {$landed} {
        set stub_wire [expr {$stub_wire + $length}]
        incr stubs $sink_count
      } else {
        set run_wire [expr {$run_wire + $length}]
      }
      for {set i 0} {$i < $sink_count} {incr i} {
        lappend shares [expr {[llength $pins] ? $length / [llength $pins] : $length}]
      }
    }
    if {![llength $shares]} continue
    puts [format "pins   %-9s leaf  sinks %6d  stubs %6d  in runs %6d  stub wire %9.1f um  run wire %9.1f um" \
            $group [llength $shares] $stubs [expr {[llength $shares] - $stubs}] $stub_wire $run_wire]
    puts [format "pins   %-9s leaf  low wire a sink: mean %.3f  median %.3f  90%% %.3f  max %.3f um" \
            $group [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}] \
            [percentile $shares 0.5] [percentile $shares 0.9] [tcl::mathfunc::max {*}$shares]]
  }

  # low tree wire
  set landed_wire 0.0
  set routed_wire 0.0
  set routed {}
  foreach piece $pieces {
    lassign $piece clock tree_level net length pins sink_count landed
    if {$tree_level ne "tree"} continue
    if {$landed} {
      set landed_wire [expr {$landed_wire + $length}]
    } else {
      set routed_wire [expr {$routed_wire + $length}]
      lappend routed $piece
    }
  }
  puts [format "tree   all       landings %.1f um, routing below %s %.1f um in %d stretches" \
          $landed_wire $clock_layer $routed_wire [llength $routed]]
  foreach piece [lrange [lsort -real -decreasing -index 3 $routed] 0 19] {
    lassign $piece clock tree_level net length pins
    puts [format "note: %s tree net %s has %.2f um below %s joining %d pins %s" \
            $clock $net $length $clock_layer [llength $pins] [lrange $pins 0 2]]
  }
  item "tree wire below $clock_layer beyond landings" [um $routed_wire] \
    "<= [format %.1f $tree_limit] um ([format %.3f $landing] a pin)" [expr {$routed_wire <= $tree_limit}]

} message]} {
  puts "error: $message"
  incr failures
}

# ---------------------------------------------------------------- verdict
if {$failures} {
  puts "clock_wire: FAIL ($failures)"
  exit 1
}
puts "clock_wire: PASS"
exit 0
