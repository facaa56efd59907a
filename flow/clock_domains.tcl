# ============================================================================
# clock_domains.tcl : flop clock domains traced from the clock ports
# ============================================================================

# Returns a dict from register instance name to the clock port that reaches
# its clock pin, through the clock muxes, gates and buffers.
proc clock_domains {ports} {
  set block   [ord::get_db_block]
  set domains [dict create]

  foreach port $ports {
    set net     [[$block findBTerm $port] getNet]
    set pending [list $net]
    set seen    [dict create [$net getName] 1]

    while {[llength $pending]} {
      set net     [lindex $pending 0]
      set pending [lrange $pending 1 end]

      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]

        if {[$master isBlock]} continue
        set clocked [expr {[$master findMTerm CLK] ne "NULL"}]
        set gate    [string match ICG* [$master getName]]

        if {$clocked && !$gate} {
          if {$pin eq "CLK"} {
            dict set domains [$inst getName] $port
          }
          continue
        }
        if {$gate && $pin ne "CLK"} continue

        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {![$output isOutputSignal] || $next eq "NULL"} continue
          if {[dict exists $seen [$next getName]]} continue
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  return $domains
}
