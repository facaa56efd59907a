# ============================================================================
# scan_flush.tcl : scan chains traced through the stitched netlist
# ============================================================================

set chain_count 16
set failures    0

# Follows a net through buffers and inverters to the chain elements that it
# reaches. Each is returned as {kind object inversions}.
proc reached {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
      lappend found [list latch $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set step [regexp {^(INV|CKINV)} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

if {[catch {

  # ---------------------------------------------------------------- netlist
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  set block [ord::get_db_block]

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  # ---------------------------------------------------------------- chains
  set on_chain [dict create]
  set chained  0
  set chains   [open $::env(CHECK_CHAINS) w]
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "scan_in\[$index\] drives nothing"
    }
    set net        [$bterm getNet]
    set length     0
    set latches    0
    set inversions 0
    set last       "scan_in\[$index\]"
    while 1 {
      set next [reached $net 0]
      if {[llength $next] != 1} {
        error "chain $index reaches [llength $next] elements after $last"
      }
      lassign [lindex $next 0] kind object steps
      incr inversions $steps
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$index\]"} {
          error "chain $index ends at [$object getName]"
        }
        break
      }
      set last [$object getName]
      if {[dict exists $on_chain $last]} {
        error "$last is reached twice, from chain [dict get $on_chain $last] and chain $index"
      }
      dict set on_chain $last $index
      if {$kind eq "flop"} {
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
      } else {
        incr latches
        set net [[$object findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        error "chain $index stops at $last"
      }
    }
    incr chained $length
    puts $chains "$index $length [expr {$inversions % 2}]"
    puts [format "note: chain %2d  %5d flops  %2d lockup latches  %s" $index $length $latches \
            [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
  }
  close $chains

  # ---------------------------------------------------------------- every scan flop on a chain
  set pass [expr {$chained == $scan_flops && $scan_flops > 0}]
  if {!$pass} {
    incr failures
  }
  puts [format "scan   %-44s %12s   %-14s %s" "scan flops on the chains" $chained "= $scan_flops" \
          [expr {$pass ? "PASS" : "FAIL"}]]

} message]} {
  puts "error: $message"
  incr failures
}

# ---------------------------------------------------------------- verdict
if {$failures} {
  puts "scan_flush trace: FAIL"
  exit 1
}
puts "scan_flush trace: PASS"
exit 0
