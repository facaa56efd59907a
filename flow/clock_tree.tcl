# ============================================================================
# clock_tree.tcl : clock roots and clock gate copies before CTS
# ============================================================================

set block [ord::get_db_block]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places an instance centred on a point, kept inside the core.
proc place_centered {inst x y} {
  set core   [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- clock muxes at their pins
# Each functional clock enters through its clock mux. The mux is placed on
# the core edge beside the clock pin, so that the pin drives no long wire
# and the tree starts from the mux output.
set roots {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "clock tree: [get_full_name $port] drives [llength $loads] pins, and only a clock mux is expected"
    }
    set mux [[lindex $loads 0] getInst]

    set pin [$bterm getBBox]
    set mux_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set mux_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    place_centered $mux $mux_x $mux_y

    # Sign-off takes the mux output slew over the arcs of its held inputs
    # too, and the select and scan clock nets cross the core, which slowed
    # the clock root by 1.7 ps (run record r16). Each of those inputs gets
    # a buffer of its own beside the mux.
    foreach input {A2 B1 B2} {
      set buffer [insert_buffer -load_pins [get_pins [$mux getName]/$input] -buffer_cell $::env(CLOCK_MUX_INPUT_BUFFER) \
                    -buffer_name clock_mux_input -net_name clock_mux_input_net]
      set_dont_touch $buffer
      place_centered [$block findInst [get_full_name $buffer]] $mux_x $mux_y
    }

    foreach iterm [$mux getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend roots [[$iterm getNet] getName]
      }
    }
  }
}

# ---------------------------------------------------------------- clock gate copies
# A clock gate of the RTL drives up to several hundred registers spread
# over half the core. Behind a weak gate that took a tree of its own, which
# set the insertion delay of the whole clock. Each gate is copied for every
# cluster of its registers instead, and each copy drives its cluster
# directly as a leaf of the clock tree.
set most_sinks $::env(CLOCK_GATE_SINKS)
set widest     [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]

# Splits a list of {iterm x y} into count groups of nearly equal size,
# cutting across the longer side each time.
proc split_sinks {sinks count} {
  if {$count <= 1 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first  [expr {$count / 2}]
  set cut    [expr {round([llength $sorted] * double($first) / $count)}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
         [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc span_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# The smallest gate of CLOCK_GATE_CELLS (cell and most registers, by
# size) that drives the cluster.
proc gate_cell_for {count} {
  foreach {cell most} $::env(CLOCK_GATE_CELLS) {
    if {$count <= $most} break
  }
  [ord::get_db] findMaster $cell
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]

  # register clusters
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[center_of [$iterm getInst]]]
    }
  }
  if {![llength $sinks]} continue
  set pending  [split_sinks $sinks [expr {([llength $sinks] + $most_sinks - 1) / $most_sinks}]]
  set clusters {}
  while {[llength $pending]} {
    set cluster [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $cluster] > 1 && [span_of $cluster] > $widest} {
      lappend pending {*}[split_sinks $cluster 2]
    } else {
      lappend clusters $cluster
    }
  }

  # the gate keeps the first cluster, and each other gets a copy
  set number 0
  foreach cluster $clusters {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
    if {$number == 0} {
      set copy $gate
      $gate swapMaster [gate_cell_for [llength $cluster]]
    } else {
      set copy [odb::dbInst_create $block [gate_cell_for [llength $cluster]] "[$gate getName]_copy_$number"]
      set net  [odb::dbNet_create $block "[$gated getName]_copy_$number"]
      foreach pin {CLK ENA} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr copies
    }
    place_centered $copy $x $y

    # The test enable comes from the scan enable net of the nearest register
    # that the gate clocks, which keeps the fanout and the reach of the scan
    # enable tree. That tree is kept from repair, so the flag is lifted
    # while the gate is joined.
    set enable  [[$gate findITerm SE] getNet]
    set nearest ""
    foreach sink $cluster {
      set scan_enable [[[lindex $sink 0] getInst] findITerm SE]
      if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} continue
      set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set enable  [$scan_enable getNet]
      }
    }
    set test_enable [$copy findITerm SE]
    foreach net [lsort -unique [list [$test_enable getNet] $enable]] {
      if {$net ne "NULL"} {
        set kept($net) [$net isDoNotTouch]
        $net setDoNotTouch 0
      }
    }
    $test_enable disconnect
    $test_enable connect $enable
    foreach {net flag} [array get kept] {
      $net setDoNotTouch $flag
    }
    array unset kept
    incr number
  }
}
set sizes [dict create]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] findMTerm GCLK] ne "NULL"} {
    dict incr sizes [[$gate getMaster] getName]
  }
}
puts "clock tree: [llength $gates] clock gates, $copies copies added, by cell: $sizes"

detailed_placement

# ---------------------------------------------------------------- tree settings
# Trees are built from the mux outputs down. The gate copies are leaves of
# these trees, so the nets behind them need no tree of their own. Clock
# wires are estimated as M5, where they run, and not at the platform's
# 51 ohm/um.
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $roots -buf_list $::env(CTS_BUF_LIST)]
