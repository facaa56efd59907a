# ============================================================================
# pre_global_route.tcl : shift mode and clock layers before global routing
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir shift_mode.tcl]

# The global router takes a net into a clock gate for a leaf net and routes
# it on the signal layers, so the clock tree nets get their layers by name.
source [file join $flow_dir .. tools clock_layers.tcl]

# ---------------------------------------------------------------- repair after the first route
# The func mode holds test_mode, scan_en and scan_clk by case analysis,
# and the estimates and repairs pass over a constant net, while sign-off
# judges its slew and capacitance (run record r21: 425 ps at SS on
# test_mode behind one BUFx2, against 320 ps). The stock step repairs
# design rules right after the first global route through
# repair_design_helper, so that helper is replaced here: it lets the
# constants go, repairs GRT_DRV_MARGIN percent inside the limits on the
# routed estimates, sets the constants again before any timing repair, and
# keeps every cell that it added or resized, since the later repairs see
# the held nets as constant and would size their cells down again.
proc repair_design_helper {} {
  set block  [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  set held [get_ports {test_mode scan_en scan_clk}]
  set_mode func
  unset_case_analysis $held
  log_cmd estimate_parasitics -global_routing
  log_cmd repair_design -slew_margin $::env(GRT_DRV_MARGIN) -cap_margin $::env(GRT_DRV_MARGIN) -verbose
  set_case_analysis 0 $held
  set_scene [lindex $::env(CORNERS) 0]

  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : "(added)"}]
    puts "grt: design rule repair $name $was -> [[$inst getMaster] getName]"
    $inst setDoNotTouch 1
    incr kept
  }
  puts "grt: $kept cells added or resized by the design rule repair, and kept"

  # Clock gate copies are sized by register count when the tree is built,
  # before their wires are known. A gate of the smallest cell of
  # CLOCK_GATE_CELLS whose registers see more than GRT_GATE_SLEW_PS of
  # clock slew at SS on the routed estimates takes the next cell, before
  # the timing repair. Every gate over 80 ps here read 8 to 23 ps less
  # once extracted (run record r22), so this is the timing ECO's own
  # threshold. The larger cells are left to the ECO: the stride issue
  # loop's ICGx3 gates read up to 94 ps here and 81 ps extracted, and
  # larger gates there cost that loop its margin (run record r19).
  set gate_cells [lmap {cell most} $::env(CLOCK_GATE_CELLS) {set cell}]
  log_cmd estimate_parasitics -global_routing
  set resized {}
  if {$::env(GRT_GATE_SLEW_PS) > 0} {
    foreach cell [get_cells -filter "ref_name == [lindex $gate_cells 0]"] {
      set gclk  [get_pins -of_objects $cell -filter "direction == output"]
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $::env(GRT_GATE_SLEW_PS)} {
        lappend resized [list [$block findInst [get_full_name $cell]] $worst]
      }
    }
  }
  foreach item $resized {
    lassign $item inst worst
    puts [format "grt: clock gate %s %s -> %s, %.1f ps at SS" [$inst getName] [[$inst getMaster] getName] \
            [lindex $gate_cells 1] $worst]
    $inst swapMaster [[ord::get_db] findMaster [lindex $gate_cells 1]]
  }
  puts "grt: [llength $resized] clock gates given the next size"
}
