# ============================================================================
# spare_cells.tcl : spare cell clusters on a grid over the rows
# ============================================================================

source [file join [file dirname [info script]] clock_domains.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set ::spare_site_width [$site getWidth]
set ::spare_row_height [$site getHeight]
set ::spare_origin     [$core xMin]

proc to_dbu {microns} {
  ord::microns_to_dbu $microns
}

# ---------------------------------------------------------------- cell mix
# Each kind with its master and count. The scan flop is the design's own
# scan type, which the scan swap also creates despite DONT_USE_CELLS.
set mix {
  dff   SDFHx1_ASAP7_75t_R  2
  tielo TIELOx1_ASAP7_75t_R 1
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  and2  AND2x2_ASAP7_75t_R  1
  or2   OR2x2_ASAP7_75t_R   1
  ao21  AO21x1_ASAP7_75t_R  1
  oa21  OA21x2_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R  1
}

set cells       {}
set total_width 0
foreach {kind name count} $mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  if {$kind ne "dff"} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        error "spare cells: $name is barred by DONT_USE_CELLS ($pattern)"
      }
    }
  }
  for {set k 0} {$k < $count} {incr k} {
    set suffix [expr {$count == 1 ? "" : ([string is digit [string index $kind end]] ? "_$k" : $k)}]
    lappend cells [list $kind$suffix $master]
    incr total_width [$master getWidth]
  }
}

# The cells stand in rows of the two flops' width, tie cell first in the
# row after the flops, so that every tie wire stays short.
set cluster_width [expr {2 * [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]}]
set layout  {}
set row     0
set x       0
foreach cell $cells {
  set width [[lindex $cell 1] getWidth]
  if {$x + $width > $cluster_width} {
    incr row
    set x 0
  }
  lappend layout [list {*}$cell $row $x]
  incr x $width
}
set cluster_rows [expr {$row + 1}]

# ---------------------------------------------------------------- free row space
# Row segments by row, and what blocks them: tap cells, macros with the
# halo that the rows keep, and placement blockages.
set ::spare_segments [dict create]
set ::spare_orient   [dict create]
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  dict lappend ::spare_segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set ::spare_orient [$box yMin] [$row_object getOrient]
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_segments]]

set ::spare_blocked [dict create]
set ::spare_avoided [dict create]

proc block_box {x_low y_low x_high y_high {table spare_blocked}} {
  foreach y $::spare_row_ys {
    if {$y + $::spare_row_height <= $y_low || $y >= $y_high} continue
    dict lappend ::$table $y [list $x_low $x_high]
  }
}

lassign [lmap value $::env(SPARE_MACRO_HALO) {to_dbu $value}] halo_x halo_y
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    block_box [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
              [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  } else {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free intervals of one row, the segments less what blocks them, and less
# what clusters avoid where they can.
proc row_free {y {avoid 0}} {
  set free {}
  set blocked [expr {[dict exists $::spare_blocked $y] ? [dict get $::spare_blocked $y] : {}}]
  if {$avoid && [dict exists $::spare_avoided $y]} {
    lappend blocked {*}[dict get $::spare_avoided $y]
  }
  set blocked [lsort -integer -index 0 $blocked]
  foreach segment [dict get $::spare_segments $y] {
    lassign $segment low high
    foreach interval $blocked {
      lassign $interval block_low block_high
      if {$block_high <= $low || $block_low >= $high} continue
      if {$block_low > $low} {
        lappend free [list $low $block_low]
      }
      set low [expr {max($low, $block_high)}]
    }
    if {$low < $high} {
      lappend free [list $low $high]
    }
  }
  return $free
}

proc intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low  [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low < $high} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# ---------------------------------------------------------------- row points
# The free rows are sampled every 1.08 um, for the reach of the grid.
set step    [to_dbu 1.08]
set samples {}
for {set index 0} {$index < [llength $::spare_row_ys]} {incr index 4} {
  set y [lindex $::spare_row_ys $index]
  foreach interval [row_free $y] {
    lassign $interval low high
    for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
      lappend samples [list $x [expr {$y + $::spare_row_height / 2}]]
    }
  }
}
set row_area 0.0
foreach y $::spare_row_ys {
  foreach interval [row_free $y] {
    set row_area [expr {$row_area + ([lindex $interval 1] - [lindex $interval 0]) * double($::spare_row_height)}]
  }
}

# ---------------------------------------------------------------- keep-outs
# pin edges of the macros
set clearance [to_dbu $::env(SPARE_PIN_CLEARANCE)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend pins [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    }
  }
  if {[tcl::mathop::+ {*}$pins] / double([llength $pins]) < ([$box xMin] + [$box xMax]) / 2} {
    block_box [expr {[$box xMin] - $halo_x - $clearance}] [$box yMin] [$box xMin] [$box yMax] spare_avoided
  } else {
    block_box [$box xMax] [$box yMin] [expr {[$box xMax] + $halo_x + $clearance}] [$box yMax] spare_avoided
  }
}

# The pins keep their frozen positions, so they are placed here already.
# Every host port register is later moved against its pin, the request head
# bits into one block at host_req_ready (port_registers.tcl). Clusters keep
# out of the rows from the core edge to the east end of those registers,
# and out of the head block, each with a margin for legalization.
source [file join [file dirname [info script]] pin_placement.tcl]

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

proc cells_width {cells} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  return $width
}

set margin     [to_dbu 1.08]
set edge       [expr {[$core xMin] + [to_dbu 0.5]}]
set row_widths [dict create]
set head_bits  0
set head_width 0
foreach bterm [$block getBTerms] {
  if {![string match host_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set box   [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend cells $inst
      }
    }
  } else {
    set driver [driving_cell [$bterm getNet]]
    while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      lappend cells $driver
      set driver [driving_cell [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [is_register $driver]} {
      lappend cells $driver
    }
    if {$driver ne "" && [string match u_tag_alloc.u_request.host_req_* [$driver getName]]} {
      # head bit: its multiplexer, refill multiplexer and second entry
      set mux [driving_cell [[$driver findITerm D] getNet]]
      if {$mux ne "" && ![is_register $mux]} {
        lappend cells $mux
        foreach iterm [$mux getITerms] {
          if {![$iterm isInputSignal]} continue
          set refill [driving_cell [$iterm getNet]]
          if {$refill eq "" || $refill eq $driver || [is_register $refill] || [[$refill getMaster] isBlock]} continue
          lappend cells $refill
          foreach refill_iterm [$refill getITerms] {
            if {![$refill_iterm isInputSignal]} continue
            set second [driving_cell [$refill_iterm getNet]]
            if {$second ne "" && [string match u_tag_alloc.u_request.second_* [$second getName]]} {
              lappend cells $second
            }
          }
        }
      }
      incr head_bits
      set head_width [expr {max($head_width, [cells_width $cells])}]
      continue
    }
  }
  dict incr row_widths $pin_y [cells_width $cells]
}
dict for {pin_y width} $row_widths {
  block_box [$core xMin] [expr {$pin_y - $::spare_row_height - $margin}] \
            [expr {$edge + $width + $margin}] [expr {$pin_y + $::spare_row_height + $margin}]
}

set ready      [[$block findBTerm host_req_ready] getBBox]
set ready_y    [expr {([$ready yMin] + [$ready yMax]) / 2}]
set head_rows  [expr {($head_bits + 1) / 2}]
set head_low   [expr {$ready_y - $head_rows * $::spare_row_height / 2 - $margin}]
set head_high  [expr {$ready_y + $head_rows * $::spare_row_height / 2 + $margin}]
set head_east  [expr {$edge + 2 * $head_width + 4 * $::spare_row_height + 2 * $margin}]
block_box [$core xMin] $head_low $head_east $head_high
puts [format "spare cells: keep-outs for %d port register rows and a head block of %d bits, %.2f x %.2f um" \
        [dict size $row_widths] $head_bits [ord::dbu_to_microns [expr {$head_east - [$core xMin]}]] \
        [ord::dbu_to_microns [expr {$head_high - $head_low}]]]

# ---------------------------------------------------------------- cluster sites
# The legal spot nearest a point: rows of the cluster all free over a span
# of at least the given width, on whole sites, within a search radius.
# Returns {x y distance} with x and y the lower left corner, or {}.
proc nearest_spot {x y width span rows radius avoid} {
  set best {}
  set height [expr {$rows * $::spare_row_height}]
  set count  [llength $::spare_row_ys]
  for {set index 0} {$index + $rows <= $count} {incr index} {
    set bottom [lindex $::spare_row_ys $index]
    set centre_y [expr {$bottom + $height / 2}]
    if {abs($centre_y - $y) > $radius} continue
    if {[lindex $::spare_row_ys [expr {$index + $rows - 1}]] != $bottom + ($rows - 1) * $::spare_row_height} continue
    set free [row_free $bottom $avoid]
    for {set k 1} {$k < $rows} {incr k} {
      set free [intersect $free [row_free [lindex $::spare_row_ys [expr {$index + $k}]] $avoid]]
    }
    foreach interval $free {
      lassign $interval low high
      set low  [expr {$::spare_origin + (($low - $::spare_origin + $::spare_site_width - 1) / $::spare_site_width) * $::spare_site_width}]
      if {$high - $low < $span} continue
      set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
      set left [expr {$low + (($left - $low) / $::spare_site_width) * $::spare_site_width}]
      set distance [expr {hypot($left + $width / 2 - $x, $centre_y - $y)}]
      if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $left $bottom $distance]
      }
    }
  }
  return $best
}

# A cluster takes at most a third of the free span that it stands in, so
# that narrow channels, such as those beside the tag macros, keep their
# room for logic, and keeps SPARE_PIN_CLEARANCE um from the macro edges
# that hold signal pins, where the macro buses and address wires crowd the
# routing. Only a row point out of reach of every other spot takes a
# cluster in a narrow span or at a pin edge.
set clusters {}
proc add_cluster {x y why} {
  upvar clusters clusters cluster_width width cluster_rows rows
  set spot [nearest_spot $x $y $width [expr {3 * $width}] $rows $::spare_reach 1]
  if {$spot eq "" && $why eq "reach"} {
    set spot [nearest_spot $x $y $width $width $rows $::spare_reach 0]
  }
  if {$spot eq ""} {
    return 0
  }
  lassign $spot left bottom
  lappend clusters [list $left $bottom $why]
  block_box $left $bottom [expr {$left + $width}] [expr {$bottom + $rows * $::spare_row_height}]
  return 1
}

# ---------------------------------------------------------------- grid
# A square grid of SPARE_PITCH centred on the core. A point on a macro or a
# keep-out takes the nearest free spot within a quarter pitch, or none, and
# the reach step below covers what it leaves.
set pitch          [to_dbu $::env(SPARE_PITCH)]
set ::spare_reach  [expr {$pitch / 4}]
set columns        [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines          [expr {int(ceil(double([$core dy]) / $pitch))}]
set offset_x       [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set offset_y       [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set grid_points 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    incr grid_points [add_cluster [expr {$offset_x + $column * $pitch}] [expr {$offset_y + $line * $pitch}] grid]
  }
}
puts "spare cells: $grid_points clusters on a grid of $columns x $lines points at $::env(SPARE_PITCH) um"

# ---------------------------------------------------------------- added areas
# Units that take most ECOs get clusters of their own, one for each equal
# share of their cells.
proc split_points {points count} {
  if {$count <= 1 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first  [expr {$count / 2}]
  set cut    [expr {round([llength $sorted] * double($first) / $count)}]
  concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
         [split_points [lrange $sorted $cut end] [expr {$count - $first}]]
}

set ::spare_reach [to_dbu $::env(SPARE_REACH)]
foreach {pattern count} $::env(SPARE_EXTRA) {
  set points {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst isFixed]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $points]} {
    error "spare cells: no cell matches $pattern"
  }
  set added 0
  foreach group [split_points $points $count] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    incr added [add_cluster $x $y $pattern]
  }
  puts "spare cells: $added clusters added among the [llength $points] cells of $pattern"
}

# ---------------------------------------------------------------- reach
# Where a row point is still farther than SPARE_REACH from every cluster,
# the farthest gets a cluster of its own, until none is left.
set half_width  [expr {$cluster_width / 2}]
set half_height [expr {$cluster_rows * $::spare_row_height / 2}]
set nearest {}
foreach sample $samples {
  lassign $sample x y
  set best Inf
  foreach cluster $clusters {
    set best [expr {min($best, hypot([lindex $cluster 0] + $half_width - $x, [lindex $cluster 1] + $half_height - $y))}]
  }
  lappend nearest $best
}
set filled 0
while 1 {
  set farthest [tcl::mathfunc::max {*}$nearest]
  if {$farthest <= $::spare_reach} break
  set sample [lindex $samples [lsearch -exact -real $nearest $farthest]]
  if {![add_cluster {*}$sample reach]} {
    error "spare cells: no free spot within $::env(SPARE_REACH) um of row point [lmap value $sample {ord::dbu_to_microns $value}]"
  }
  lassign [lindex $clusters end] left bottom
  set nearest [lmap distance $nearest sample $samples {
    expr {min($distance, hypot($left + $half_width - [lindex $sample 0], $bottom + $half_height - [lindex $sample 1]))}
  }]
  incr filled
}
set farthest [tcl::mathfunc::max {*}$nearest]
puts [format "spare cells: %d clusters added for reach, farthest row point %.2f um from a cluster, %.0f um2 of free rows" \
        $filled [ord::dbu_to_microns [expr {round($farthest)}]] [expr {$row_area / 1e6}]]

# ---------------------------------------------------------------- clock of each area
# A cluster takes the clock of most of the 16 functional flops nearest it,
# and its flops hang on that clock's root, the clock mux output, ahead of
# every clock gate.
set domains [clock_domains {core_clk emu_clk cfg_clk}]
set flops   {}
dict for {name port} $domains {
  set box [[$block findInst $name] getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $port]
}

set roots [dict create]
foreach port {core_clk emu_clk cfg_clk} {
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "spare cells: $port drives [llength $loads] cells, and only its clock mux is expected"
  }
  foreach iterm [[lindex $loads 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set roots $port [$iterm getNet]
    }
  }
}

# ---------------------------------------------------------------- cells
# Clusters are numbered from south to north and west to east.
set clusters [lsort -integer -index 0 $clusters]
set clusters [lsort -integer -index 1 $clusters]
set number   0
set counts   [dict create]
foreach cluster $clusters {
  lassign $cluster left bottom
  set prefix [format spare_%02d $number]
  set centre_x [expr {$left + $half_width}]
  set centre_y [expr {$bottom + $half_height}]

  set near [lrange [lsort -real -index 3 [lmap flop $flops {
    list {*}$flop [expr {hypot([lindex $flop 0] - $centre_x, [lindex $flop 1] - $centre_y)}]
  }]] 0 15]
  set votes [dict create]
  foreach flop $near {
    dict incr votes [lindex $flop 2]
  }
  set clock [lindex [lsort -integer -stride 2 -index 1 -decreasing $votes] 0]
  dict incr counts $clock

  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set insts {}
  foreach entry $layout {
    lassign $entry kind master row x
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    set y [expr {$bottom + $row * $::spare_row_height}]
    $inst setOrient [dict get $::spare_orient $y]
    $inst setLocation [expr {$left + $x}] $y
    $inst setPlacementStatus FIRM
    lappend insts $inst
  }
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      [$inst findITerm L] connect $tie_net
    } elseif {[string match SDF* $master]} {
      [$inst findITerm D]   connect $tie_net
      [$inst findITerm CLK] connect [dict get $roots $clock]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
          $iterm connect $tie_net
        }
      }
    }
  }

  # Repair and the timing ECO leave kept cells and nets alone. A kept flop
  # would stop clock tree synthesis and the scan stitch, so flops stay free.
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr number
}

global_connect

set area [expr {$number * $total_width * double($::spare_row_height) / 1e6}]
puts [format "spare cells: %d clusters of %d cells, %d cells, %.1f um2 (%s)" $number [llength $layout] \
        [expr {$number * [llength $layout]}] $area [join [lmap {clock count} $counts {format "%s %d" $clock $count}] {, }]]
