# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow clock_domains.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set block  [ord::get_db_block]
set misses 0

proc item {name passed detail} {
  global misses
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr misses
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ---------------------------------------------------------------- outline
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set recorded    [lmap value $::env(CORE_AREA) {expr {double($value)}}]
set placed      [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set same        1
foreach a $recorded b $placed {
  if {abs($a - $b) > 0.001} {
    set same 0
  }
}
item outline $same "core [join $placed { }] um, recorded [join $recorded { }]"

set aspect [expr {$core_height / $core_width}]
item aspect [expr {abs($aspect - 1.6) <= 0.02}] [format "height over width %.3f, long sides west and east" $aspect]

set start [expr {100.0 * ($::env(START_CELL_AREA) + $::env(START_MACRO_AREA)) / ($core_width * $core_height)}]
item start_utilization [expr {abs($start - 52.0) <= 1.0}] [format "%.1f%% of the core from the synthesized netlist" $start]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set now [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
item placed_utilization [expr {$now <= 70.0}] [format "%.1f%% with scan, taps and buffers (at most 70%%)" $now]

# ---------------------------------------------------------------- macros
# Each SRAM keeps its pins on a vertical edge, lies on whole sites and rows
# with its M4 pins on the M4 tracks, is locked, and keeps its halo clear of
# the other macros.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set site   [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set wanted [expr {$::env(DATA_MACRO_MASTER) eq "fakeram7_256x256" ? 9 : 11}]
item macro_count [expr {[llength $macros] == $wanted}] "[llength $macros] SRAM macros, $wanted wanted"

proc pin_side {inst} {
  expr {[$inst getOrient] in {MY R180} ? "east" : "west"}
}

set track [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$track getGridPatternY 0] track_origin track_count track_pitch

proc on_track {inst} {
  global track_origin track_pitch
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] eq "clk"} {
      set box [$pin getBBox]
      return [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch == 0}]
    }
  }
  return 0
}

foreach inst $macros {
  set box    [$inst getBBox]
  set name   [$inst getName]
  set faults {}
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "orientation [$inst getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || [$box yMin] % [$site getHeight] != 0} {
    lappend faults "off the placement grid"
  }
  if {![on_track $inst]} {
    lappend faults "pins off the M4 tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend faults "not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] + 2 * $halo_x && [$near xMax] > [$box xMin] - 2 * $halo_x &&
        [$near yMin] < [$box yMax] + 2 * $halo_y && [$near yMax] > [$box yMin] - 2 * $halo_y} {
      lappend faults "halo meets [$other getName]"
    }
  }
  item macro_placement [expr {[llength $faults] == 0}] "$name [$inst getOrient] [join $faults {, }]"
}

# Rows are cut back around each macro, so no legal cell can enter a halo.
set halo_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr halo_rows
    }
  }
}
item halo_rows [expr {$halo_rows == 0}] "$halo_rows rows inside a macro halo of $::env(MACRO_ROWS_HALO_X) by $::env(MACRO_ROWS_HALO_Y) um"

# ---------------------------------------------------------------- macro roles
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

set rob  [macros_of fakeram7_64x256]
set data [macros_of $::env(DATA_MACRO_MASTER)]
set wide [string equal $::env(DATA_MACRO_MASTER) fakeram7_256x256]
set tags [macros_of fakeram7_64x28]
set restart [macros_of fakeram_32x46]

set rob_east [expr {[llength $rob] == 2}]
foreach inst $rob {
  if {[pin_side $inst] ne "east"} {
    set rob_east 0
  }
}
item reorder_buffer $rob_east "pins of both reorder buffer macros face east"

# The west column faces the reorder buffer across its channel, and the east
# column faces the tag macros. The wide derivative has one column of two,
# facing the reorder buffer, with the tags east of it.
set data_count [expr {$wide ? 2 : 4}]
set data_x  [lmap inst $data {centre_x $inst}]
set facing  [expr {[llength $data] == $data_count}]
foreach inst $data {
  if {[pin_side $inst] ne "west"} {
    set facing 0
  }
}
item cache_data $facing "pins of the [llength $data] $::env(DATA_MACRO_MASTER) macros face west, $data_count wanted"

if {![llength $data]} {
  item cache_tags 0 "no $::env(DATA_MACRO_MASTER) macro to place the tag macros against"
} elseif {$wide} {
  set east_of [expr {[llength $tags] == 4 && [llength [lsort -unique $data_x]] == 1}]
  foreach inst $tags {
    foreach other $data {
      if {[[$inst getBBox] xMin] <= [[$other getBBox] xMax] || [pin_side $inst] ne "west"} {
        set east_of 0
      }
    }
  }
  item cache_tags $east_of "the four tag macros stand east of the data column and face it"
} else {
  set inside [expr {[llength $tags] == 4}]
  foreach inst $tags {
    set box [$inst getBBox]
    foreach other $data {
      set column [$other getBBox]
      if {[$box xMax] > [$column xMin] && [$box xMin] < [$column xMax]} {
        set inside 0
      }
    }
    if {[centre_x $inst] < [tcl::mathfunc::min {*}$data_x] || [centre_x $inst] > [tcl::mathfunc::max {*}$data_x]} {
      set inside 0
    }
  }
  item cache_tags $inside "the four tag macros stand in the cache channel"
}

set top_of_data [tcl::mathfunc::max {*}[lmap inst $data {[$inst getBBox] yMax}]]
item restart_table [expr {[llength $restart] == 1 && [[[lindex $restart 0] getBBox] yMin] >= $top_of_data}] "the restart table stands north of the cache cluster"

# ---------------------------------------------------------------- pins
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return none
}

set sides {
  west  {host_* core_clk rst_core_n}
  east  {emu_* emu_clk rst_emu_n}
  south {reg_* scan_* test_mode cfg_clk scan_clk rst_cfg_n}
}
dict for {side patterns} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} continue
    incr count
    if {[edge_of $bterm] ne $side} {
      lappend wrong "$name ([edge_of $bterm])"
    }
  }
  item pins_$side [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# ---------------------------------------------------------------- routing layers
set tech       [[ord::get_db] getTech]
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
item signal_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
  "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), M1 in the cells"

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set power [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {!$power && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
item signal_pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $::env(MAX_ROUTING_LAYER)"

set supply_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_pins 1
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        set supply_pins 0
      }
    }
  }
}
item supply_layers [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && $supply_pins}] \
  "supply straps on [lsort [dict keys $supply_layers]], block supply pins on M9"

# ---------------------------------------------------------------- scan chains
# A chain is followed from its scan_in pin through buffers, inverters and
# lockup latches to each scan input in turn, and ends at its scan_out pin.
proc next_stage {net} {
  set pending [list $net]
  set found   {}
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set domains [clock_domains {core_clk emu_clk cfg_clk}]
set chained [dict create]
set chain_clock [dict create]
set ports   [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]
item scan_ports [expr {[llength $ports] == 16}] "[llength $ports] scan inputs"

foreach port $ports {
  set net     [[$block findBTerm $port] getNet]
  set length  0
  set latches 0
  set clocks  {}
  set end     ""
  set fault   ""
  while {$net ne "NULL"} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      set fault "[llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "latch"} {
      incr latches
      set net [[$object findITerm Q] getNet]
      continue
    }
    set name [$object getName]
    if {[dict exists $chained $name]} {
      set fault "$name met twice"
      break
    }
    dict set chained $name $port
    incr length
    if {[dict exists $domains $name]} {
      dict set clocks [dict get $domains $name] 1
    } else {
      dict set clocks none 1
    }
    set net [[$object findITerm QN] getNet]
  }
  set expected [string map {scan_in scan_out} $port]
  dict set chain_clock $port [lindex [dict keys $clocks] 0]
  set passed   [expr {$fault eq "" && $end eq $expected && $length > 0 && [dict size $clocks] == 1}]
  item scan_chain $passed "$port to $end: $length flops, $latches lockup latches, clocks [dict keys $clocks] $fault"
}

set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
item scan_coverage [expr {[llength $loose] == 0}] "[dict size $chained] scan flops in chains, [llength $loose] outside [lrange $loose 0 2]"

set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match *sync_meta* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
item scan_plain_flops [expr {[llength $plain] == 0}] "[llength $plain] plain flops other than synchronizer first stages [lrange $plain 0 2]"

# ---------------------------------------------------------------- spare cells
# Clusters are the spare cells that share a number (spare_NN_kind).
set mix {SDFHx1_ASAP7_75t_R 2 TIELOx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2
         NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1
         XOR2x1_ASAP7_75t_R 1}
set spares   {}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> number]} continue
  lappend spares $inst
  dict lappend clusters $number $inst
}
set incomplete {}
set loose      {}
dict for {number insts} $clusters {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose [$inst getName]
    }
  }
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $mix]} {
    lappend incomplete $number
  }
}
item spare_clusters [expr {[dict size $clusters] >= 50 && ![llength $incomplete] && ![llength $loose]}] \
  "[dict size $clusters] clusters of [llength $spares] cells, [llength $incomplete] without the full mix [lrange $incomplete 0 2], [llength $loose] not fixed [lrange $loose 0 2]"

# The free rows, less placement blockages, are sampled on every row and
# every 0.27 um, and each sample takes the distance to the nearest edge of
# a cluster.
set centres {}
dict for {number insts} $clusters {
  set x_low  [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
  set y_low  [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
  lappend centres [list [um [expr {($x_low + $x_high) / 2}]] [um [expr {($y_low + $y_high) / 2}]] $number \
                    [um [expr {($x_high - $x_low) / 2}]] [um [expr {($y_high - $y_low) / 2}]]]
}
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set step      0.27
set farthest  0.0
set far_point {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  set spans [list [list [um [$box xMin]] [um [$box xMax]]]]
  foreach blocked $blockages {
    if {[$blocked yMin] >= [$box yMax] || [$blocked yMax] <= [$box yMin]} continue
    set low  [um [$blocked xMin]]
    set high [um [$blocked xMax]]
    set spans [concat {*}[lmap span $spans {
      lassign $span a b
      if {$high <= $a || $low >= $b} {
        list $span
      } else {
        concat [expr {$low > $a ? [list [list $a $low]] : {}}] [expr {$high < $b ? [list [list $high $b]] : {}}]
      }
    }]]
  }
  set near [lmap centre $centres {
    if {abs([lindex $centre 1] - $y) > 40} continue
    set centre
  }]
  if {![llength $near]} {
    set near $centres
  }
  foreach span $spans {
    lassign $span a b
    for {set x [expr {$a + $step / 2}]} {$x < $b} {set x [expr {$x + $step}]} {
      set best Inf
      foreach centre $near {
        lassign $centre centre_x centre_y number half_x half_y
        set best [expr {min($best, hypot(max(abs($centre_x - $x) - $half_x, 0), max(abs($centre_y - $y) - $half_y, 0)))}]
      }
      if {$best > $farthest} {
        set farthest  $best
        set far_point [format "%.2f %.2f" $x $y]
      }
    }
  }
}
item spare_reach [expr {[llength $centres] && $farthest <= $::env(SPARE_REACH)}] \
  [format "farthest row point %.2f um from a cluster, at %s (at most %s um)" $farthest $far_point $::env(SPARE_REACH)]

# Spare flops must lie on a chain of their own clock.
set on_own  0
set astray  {}
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name  [$inst getName]
  set clock [expr {[dict exists $domains $name] ? [dict get $domains $name] : "none"}]
  if {[dict exists $chained $name] && [dict get $chain_clock [dict get $chained $name]] eq $clock} {
    incr on_own
  } else {
    lappend astray "$name ($clock)"
  }
}
item spare_scan [expr {$on_own > 0 && ![llength $astray]}] \
  "$on_own spare flops on a chain of their own clock, [llength $astray] not [lrange $astray 0 2]"

# Keep-outs: macro halos, the request head block, and the rows from the
# core edge to each host port register.
proc driving_cell {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"}
}

set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list "halo of [$inst getName]" [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set head {}
foreach inst [$block getInsts] {
  if {[regexp {_head_enable_[0-9]+$} [$inst getName]]} {
    lappend head [$inst getBBox]
  }
}
set port_registers 0
foreach bterm [$block getBTerms] {
  if {![string match host_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set registers {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers [$iterm getInst]
      }
    }
  } else {
    set driver [driving_cell [$bterm getNet]]
    while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set driver [driving_cell [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [is_register $driver]} {
      lappend registers $driver
    }
  }
  foreach inst $registers {
    set box [$inst getBBox]
    lappend keepouts [list "band of [$bterm getName]" [$core xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match u_tag_alloc.u_request.host_req_* [$inst getName]]} {
      lappend head $box
    }
    incr port_registers
  }
}
if {[llength $head]} {
  lappend keepouts [list "head block" [tcl::mathfunc::min {*}[lmap box $head {$box xMin}]] \
                      [tcl::mathfunc::min {*}[lmap box $head {$box yMin}]] \
                      [tcl::mathfunc::max {*}[lmap box $head {$box xMax}]] \
                      [tcl::mathfunc::max {*}[lmap box $head {$box yMax}]]]
}
set inside {}
foreach inst $spares {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout what x_low y_low x_high y_high
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      lappend inside "[$inst getName] in the $what"
    }
  }
}
foreach line [lrange $inside 0 19] {
  puts "note: $line"
}
item spare_keepouts [expr {[llength $spares] && [llength $head] && $port_registers && ![llength $inside]}] \
  "[llength $inside] spare cells in a keep-out of [llength $macros] macro halos, the head block and $port_registers port register bands [lrange $inside 0 2]"

# ---------------------------------------------------------------- verdict
puts "floorplan check: $misses misses"
if {$misses} {
  exit 1
}
