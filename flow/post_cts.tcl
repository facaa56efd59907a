# ============================================================================
# post_cts.tcl : fast core clock cells, port budgets, then repair
# ============================================================================

# ---------------------------------------------------------------- core clock cells in SLVT
# The tree is built in LVT, and every buffer and inverter that carries
# core_clk from its pin to the registers then takes its SLVT twin of the
# same footprint. That cuts the insertion delay by about a sixth at SS. The
# clock gates stay LVT. DONT_USE_CELLS keeps SLVT from every other cell.
proc clock_network {port} {
  set block   [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set cells   {}
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set gate   [expr {[$master findMTerm GCLK] ne "NULL"}]
      if {[$master isBlock] || ($gate && [[$iterm getMTerm] getName] ne "CLK")} continue
      if {!$gate && [$master findMTerm CLK] ne "NULL"} continue
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cells
}

set swapped 0
foreach inst [clock_network core_clk] {
  set name [[$inst getMaster] getName]
  set fast [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]]
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
  if {$fast ne "NULL" && [$fast getName] ne $name} {
    $inst swapMaster $fast
    incr swapped
  }
}
puts "post_cts: $swapped core_clk tree cells moved to SLVT"

# ---------------------------------------------------------------- port budgets and modes
# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before any repair, and shift mode is timed beside func.
source [file join [file dirname [info script]] shift_mode.tcl]

# ---------------------------------------------------------------- port buffers
# Sign-off wants a buffer between every input that switches and its logic,
# and repair would take out a buffer that a port drives alone. Those
# buffers are kept from every later repair.
proc port_buffer {port} {
  set net   [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set inst     [[lindex $loads 0] getInst]
  set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  expr {[get_property $lib_cell is_buffer] ? $inst : ""}
}

# Inputs that switch are the data inputs, which hold no constant in func,
# and the scan clock, which is a clock in shift mode alone.
set switching {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] eq "X"} {
    lappend switching $port
  }
}
set_scene shift_[lindex $::env(CORNERS) 0]
set test_clocks {}
foreach clock [all_clocks] {
  lappend test_clocks {*}[get_property $clock sources]
}
set_scene [lindex $::env(CORNERS) 0]
lappend switching {*}$test_clocks

foreach port $switching {
  set buffer [port_buffer $port]
  if {$buffer ne ""} {
    $buffer setDoNotTouch 1
  }
}

# The scan clock runs to the clock muxes on three edges of the core, so
# its buffer is a strong one.
set added 0
foreach port $switching {
  if {[port_buffer $port] eq ""} {
    set cell   [expr {$port in $test_clocks ? $::env(SCAN_CLOCK_BUFFER_CELL) : $::env(PORT_BUFFER_CELL)}]
    set net    [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr added
  }
}
puts "post_cts: $added input ports given a buffer"

# ---------------------------------------------------------------- kept buffer trees
# Repair leaves kept nets alone, such as those of the scan enable tree. A
# kept net whose loads are all buffers is a trunk that crosses the core,
# and its wire alone breaks the slew limit, so the net is freed for
# repeaters from the repair after global routing. Its buffers stay kept.
set freed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} continue
  set cells [list [[$net getFirstOutput] getInst]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  set buffers [lmap inst $cells {get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer}]
  if {[llength $cells] > 1 && 0 ni $buffers} {
    $net setDoNotTouch 0
    incr freed
  }
}
puts "post_cts: $freed trunk nets of kept buffer trees freed for repeaters"

# ---------------------------------------------------------------- repair
# The stride issue loop must keep half of its margin of release 1.4 after
# routing, and the repair stops at zero slack, so its registers take extra
# setup uncertainty while it runs (STRIDE_LOOP_MARGIN_PS).
set issue_clocks [get_pins -of_objects [get_cells -hierarchical -filter "is_sequential == true && name =~ u_prefetch.u_issue.*"] \
                    -filter "is_clock == true"]
set_clock_uncertainty -setup [expr {30 + $::env(STRIDE_LOOP_MARGIN_PS)}] $issue_clocks
estimate_parasitics -placement
repair_timing_helper
unset_clock_uncertainty -setup $issue_clocks
detailed_placement
check_placement -verbose
