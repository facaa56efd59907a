# ============================================================================
# spare_list.tcl : list of spare cells with clocks and chains
# ============================================================================

source [file join [file dirname [info script]] clock_domains.tcl]

# Scan chain number of every scan flop, followed from each scan_in pin
# through buffers, inverters, delay cells and lockup latches.
proc spare_chains {} {
  set block  [ord::get_db_block]
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set pending [list [$bterm getNet]]
    set seen    [dict create]
    while {[llength $pending]} {
      set net     [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master]} {
          if {$pin ne "SI"} continue
          dict set chains [$inst getName] $chain
          lappend pending [[$inst findITerm QN] getNet]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend pending [[$inst findITerm Q] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  return $chains
}

proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      lappend found [list [$inst getName] $inst $cluster]
    }
  }
  lsort -dictionary -index 0 $found
}

# Writes one line for each spare cell: name, master, lower left corner in
# um, cluster, and for the flops the clock port and the scan chain.
proc spare_list_write {path generator} {
  set domains [clock_domains {core_clk emu_clk cfg_clk}]
  set chains  [spare_chains]
  set out [open $path w]
  puts $out "# [file tail $path] : spare cells of [[ord::get_db_block] getName], written by $generator"
  puts $out [join {name master x_um y_um orient cluster clock chain} \t]
  foreach entry [spare_cells] {
    lassign $entry name inst cluster
    lassign [$inst getLocation] x y
    set flop  [string match SDF* [[$inst getMaster] getName]]
    set clock [expr {$flop ? ([dict exists $domains $name] ? [dict get $domains $name] : "none") : "-"}]
    set chain [expr {$flop ? ([dict exists $chains $name] ? [dict get $chains $name] : "none") : "-"}]
    puts $out [join [list $name [[$inst getMaster] getName] [format %.3f [ord::dbu_to_microns $x]] \
                       [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] $cluster $clock $chain] \t]
  }
  close $out
  llength [spare_cells]
}

# Spare cells whose master, place or orientation differ from a list, and
# listed cells that are gone.
proc spare_list_changes {path} {
  set listed [dict create]
  set in [open $path]
  foreach line [split [read $in] \n] {
    if {[regexp {^(#|name\t|$)} $line]} continue
    lassign [split $line \t] name master x y orient
    dict set listed $name [list $master $x $y $orient]
  }
  close $in
  set changes {}
  foreach entry [spare_cells] {
    lassign $entry name inst
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] [format %.3f [ord::dbu_to_microns $x]] \
               [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient]]
    if {![dict exists $listed $name]} {
      lappend changes "$name not listed"
    } elseif {[dict get $listed $name] ne $now} {
      lappend changes "$name [dict get $listed $name] now $now"
    }
    dict unset listed $name
  }
  foreach name [dict keys $listed] {
    lappend changes "$name removed"
  }
  return $changes
}
