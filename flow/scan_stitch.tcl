# ============================================================================
# scan_stitch.tcl : scan chains by location and the scan enable tree
# ============================================================================

source [file join [file dirname [info script]] clock_domains.tcl]

set block   [ord::get_db_block]
set db      [ord::get_db]
set lockup  [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer  [$db findMaster $::env(SCAN_BUFFER_CELL)]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Removes a tie cell or buffer whose output no longer drives anything,
# then whatever fed it alone, and the nets left empty.
proc remove_if_unused {inst} {
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal] && [$net getITermCount] + [$net getBTermCount] > 1} return
    lappend nets $net
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    } elseif {[$net getITermCount] == 1 && [$net getFirstOutput] ne "NULL"} {
      remove_if_unused [[$net getFirstOutput] getInst]
    }
  }
}

# ---------------------------------------------------------------- flops by domain and group
set domains [clock_domains {core_clk emu_clk cfg_clk}]
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $domains $name]} {
    error "scan stitch: $name takes none of the functional clocks"
  }
  dict lappend members [dict get $domains $name] $inst
}

# A flop takes the target arrival of the first group of the skew schedule
# whose patterns name it, and the main tree otherwise.
set schedule {}
set table    [open [file join [file dirname [info script]] skew_schedule.tsv]]
foreach line [split [read $table] \n] {
  if {[regexp {^\s*(#|$)} $line] || [string match group* $line]} continue
  lassign [regexp -all -inline {[^\t]+} $line] group clock patterns target
  lappend schedule [list [expr {$target}] [split [string trim $patterns]]]
}
close $table

proc group_offset {name schedule} {
  foreach group $schedule {
    foreach pattern [lindex $group 1] {
      if {[string match $pattern $name]} {
        return [lindex $group 0]
      }
    }
  }
  return 0
}

# ---------------------------------------------------------------- chains per domain
# Each domain holds a fixed range of chain numbers, in the order given, so
# that the functional constraints can time every scan pin against the clock
# of its own chain.
set chain_count [dict create]
set given 0
foreach {domain count} $::env(SCAN_CHAIN_DOMAINS) {
  if {![dict exists $members $domain]} {
    error "scan stitch: no scan flops in $domain"
  }
  dict set chain_count $domain $count
  incr given $count
}
dict for {domain insts} $members {
  if {![dict exists $chain_count $domain]} {
    error "scan stitch: $domain has no chains"
  }
}
if {$given != $::env(SCAN_CHAINS)} {
  error "scan stitch: $given chains for $::env(SCAN_CHAINS) scan ports"
}

# ---------------------------------------------------------------- order by location
# A domain is cut into strips of equal flop count from west to east. Each
# chain runs north through the west half of its strip and back south
# through the east half, so that it starts and ends at the south edge.
set chains {}
foreach {domain count} $::env(SCAN_CHAIN_DOMAINS) {
  set insts  [dict get $members $domain]
  set placed [lsort -integer -index 1 [lmap inst $insts {concat [list $inst] [centre $inst]}]]
  set length [expr {double([llength $placed]) / $count}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $placed [expr {round($strip * $length)}] [expr {round(($strip + 1) * $length) - 1}]]
    set half [expr {[llength $part] / 2}]
    set up   [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $part $half end]]
    set x    [lindex [lindex $part $half] 1]
    lappend chains [list $x $domain [lmap entry [concat $up $down] {lindex $entry 0}]]
  }
}

# ---------------------------------------------------------------- stitching
# The chains invert at every SDFH, which has QN only. A lockup latch,
# transparent while the launching clock is low, goes where a chain steps
# into a group clocked later.
set lockups 0
set index   0
foreach chain $chains {
  lassign $chain x domain insts
  set previous_net    [port_net "scan_in\[$index\]"]
  set previous_inst   ""
  set previous_offset 0

  foreach inst $insts {
    set offset [group_offset [$inst getName] $schedule]
    if {$previous_inst ne "" && $offset > $previous_offset} {
      set latch [new_cell $lockup scan_lockup_$lockups [centre $inst]]
      [$latch findITerm D]   connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net    [output_net $inst QN]
    set previous_inst   $inst
    set previous_offset $offset
  }

  set out_net [port_net "scan_out\[$index\]"]
  set driver  [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    remove_if_unused $old
  }
  set out_buffer [new_cell $buffer scan_out_buffer_$index [centre $previous_inst]]
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm Y] connect $out_net

  puts [format "scan chain %2d: %-8s %5d flops" $index $domain [llength $insts]]
  incr index
}

# ---------------------------------------------------------------- scan enable tree
# Loads are cut in halves across their wider spread until each buffer drives
# a small cluster, level by level up to the port. The buffers are kept out
# of later buffer removal.
set scan_en [port_net scan_en]
dict for {domain insts} $members {
  foreach inst $insts {
    [$inst findITerm SE] connect $scan_en
  }
}

proc clusters {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half   [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout] [clusters [lrange $sorted $half end] $fanout]
}

set fanout  $::env(SCAN_ENABLE_FANOUT)
set loads   [lmap iterm [$scan_en getITerms] {concat [list $iterm] [centre [$iterm getInst]]}]
set level   0
set created 0
set tree    {}
while {[llength $loads] > $fanout} {
  set next {}
  foreach cluster [clusters $loads $fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
    set tree_buffer [new_cell $buffer scan_en_buffer_${level}_$created [list $x $y]]
    set tree_net    [odb::dbNet_create $block scan_en_net_${level}_$created]
    [$tree_buffer findITerm Y] connect $tree_net
    foreach load $cluster {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $tree_net
    }
    lappend tree $tree_buffer $tree_net
    lappend next [list [$tree_buffer findITerm A] $x $y]
    incr created
  }
  foreach load $next {
    [lindex $load 0] connect $scan_en
  }
  set loads $next
  incr level
}
foreach object $tree {
  $object setDoNotTouch 1
}

global_connect

puts "scan stitch: [llength $chains] chains, $lockups lockup latches, $created scan enable buffers in $level levels"
