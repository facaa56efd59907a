# ============================================================================
# clock_layers.tcl : clock tree nets held to the clock layers
# ============================================================================

# The global router keeps a clock net on the clock layers only where it
# reaches no clock pin of a register, and it counts the clock pin of a
# clock gate as one. The nets into the gate copies, and the port nets,
# are therefore given the clock layers by name before global routing.
# Their pin landings may still use M2 and M3.

set block [ord::get_db_block]

# ---------------------------------------------------------------- tree nets
# Walked from the clock ports of both modes through buffers, inverters,
# muxes and clock gates. A tree net reaches no register or macro.
set ports {}
foreach scene [list [lindex $::env(CORNERS) 0] shift_[lindex $::env(CORNERS) 0]] {
  set_scene $scene
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend ports [get_full_name $port]
    }
  }
}
set_scene [lindex $::env(CORNERS) 0]

set tree_nets {}
set seen      [dict create]
set pending   [lmap port [lsort -unique $ports] {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set clock_pin 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clock_pin 1
      }
    }
    if {[$master isBlock] || ($clock_pin && [$master findMTerm GCLK] eq "NULL")} {
      incr sinks
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {!$sinks} {
    lappend tree_nets [$net getName]
  }
}

# ---------------------------------------------------------------- layers
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $tree_nets]
puts "clock_layers: [llength $tree_nets] clock tree nets held to $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
