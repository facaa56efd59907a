# ============================================================================
# eco_fast_hold_buffers.tcl : hold buffers of a host input moved to SLVT
# ============================================================================

# Sourced between the setup and hold passes of the timing ECO. Of the host
# input ends that meet the hold target at FF by less than 10 ps, the one
# that loses most when its hold buffers move to SLVT keeps that change, as
# if the setup pass had made it. The hold pass must then mend it. Where no
# host input end falls 3 ps under the target so, the ends of every start
# point are searched the same way: in the layout of run record r21 the
# host inputs near the target have two hold buffers, which lose 9 ps.
# Where no end falls 3 ps under the target that way either, every
# combinational cell of each path moves to SLVT, hold buffers included, as
# a setup pass that sped up the whole path would: in the 1.1 GHz grade of
# run record r24 the best end lost 11.2 ps with its hold buffers alone.
set target [expr {5.0 + $::env(FLOW_HOLD_GAP_PS)}]
set block  [ord::get_db_block]

proc plant_hold_slack {end} {
  get_property [lindex [find_timing_paths -scenes fast -path_delay min -to $end -group_path_count 1] 0] slack
}

# The hold buffers of a path, or with every_cell its combinational cells
# that have an SLVT twin, are not on it yet and are not held by dont_touch.
proc plant_hold_buffers {path {every_cell 0}} {
  set block [ord::get_db_block]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+)/} $pin -> name]} {
      lappend names $name
    } elseif {$every_cell && [regexp {^(.*)/[^/]+$} $pin -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL" || ![regexp {_ASAP7_75t_(L|R)$} $master]} continue
      if {[[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]] eq "NULL"} continue
      lappend names $name
    }
  }
  lsort -unique $names
}

# Each change is timed and taken back; the best is made again below.
proc plant_swap {names} {
  set block [ord::get_db_block]
  set old   {}
  foreach name $names {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    lappend old $inst $master
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]]
  }
  return $old
}

# Returns {end before after names} of the end that falls lowest, or {}.
proc plant_search {paths {every_cell 0}} {
  set best {}
  foreach path $paths {
    set names [plant_hold_buffers $path $every_cell]
    if {![llength $names]} continue
    set end    [get_full_name [get_property $path endpoint]]
    set before [get_property $path slack]
    set old    [plant_swap $names]
    set after  [plant_hold_slack $end]
    foreach {inst master} $old {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {![llength $best] || $after < [lindex $best 2]} {
      set best [list $end $before $after $names]
    }
  }
  return $best
}

set host_inputs [get_ports -filter "direction == input" host_*]
set best [plant_search [find_timing_paths -scenes fast -path_delay min -from $host_inputs -sort_by_slack \
            -slack_min $target -slack_max [expr {$target + 10.0}] -group_path_count 200 -endpoint_path_count 1]]
if {![llength $best] || [lindex $best 2] > $target - 3.0} {
  set all [plant_search [find_timing_paths -scenes fast -path_delay min -sort_by_slack \
             -slack_min $target -slack_max [expr {$target + 10.0}] -group_path_count 500 -endpoint_path_count 1]]
  if {[llength $all] && (![llength $best] || [lindex $all 2] < [lindex $best 2])} {
    set best $all
  }
}
if {![llength $best] || [lindex $best 2] > $target - 3.0} {
  set all [plant_search [find_timing_paths -scenes fast -path_delay min -sort_by_slack \
             -slack_min $target -slack_max [expr {$target + 10.0}] -group_path_count 5000 -endpoint_path_count 1] 1]
  if {[llength $all] && (![llength $best] || [lindex $all 2] < [lindex $best 2])} {
    set best $all
  }
}
if {![llength $best]} {
  error "eco_fast_hold_buffers: no end with hold buffers within 10 ps above the $target ps target"
}

lassign $best end before after names
plant_swap $names
set edited [plant_hold_slack $end]
puts [format "eco_fast_hold_buffers: hold at %s falls from %.1f to %.1f ps, %s moved to SLVT" $end $before $edited $names]
if {$edited > $target - 3.0} {
  error "eco_fast_hold_buffers: hold at $end is still [format %.1f $edited] ps, not 3 ps under the target"
}
set ::eco_planted [list $end $before $edited]
