# ============================================================================
# cell_mix.tcl : utilization, hold buffer area and SLVT share
# ============================================================================

# ---------------------------------------------------------------- limits
# The specification's limits, in percent.
set start_utilization     52.0
set utilization_tolerance 1.0
set hold_area_limit       10.0
set slvt_limit            25.0

set stage    ""
set failures 0

proc item {label value limit pass} {
  global stage failures
  if {!$pass} {
    incr failures
  }
  puts [format "%-6s %-44s %26s   %-14s %s" $stage $label $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

if {[catch {

  set stage $::env(CHECK_STAGE)

  # ---------------------------------------------------------------- design
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  switch -- [file extension $::env(CHECK_DESIGN)] {
    .odb {
      read_db $::env(CHECK_DESIGN)
    }
    .def {
      read_def $::env(CHECK_DESIGN)
    }
    .v {
      read_verilog $::env(CHECK_DESIGN)
      link_design $::env(CHECK_TOP)
    }
    default {
      error "$::env(CHECK_DESIGN) is no DEF, database or netlist"
    }
  }
  set block [ord::get_db_block]

  # ---------------------------------------------------------------- core area
  # A netlist has no core, so the outline of the floorplan gives it.
  set core [$block getCoreArea]
  if {[$core dx] > 0 && [$core dy] > 0} {
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  } else {
    lassign $::env(CHECK_CORE_AREA) x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
  if {$core_area <= 0} {
    error "the core area is empty"
  }

  # ---------------------------------------------------------------- cell census
  # Taps, fill and decap cells carry no logic and are left out of every
  # figure. Hold buffers are found by the name that timing repair gives
  # them, which starts with hold.
  set cell_area  0.0
  set macro_area 0.0
  set hold_area  0.0
  set cells      0
  set hold_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} continue

    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  if {!$cells} {
    error "the design holds no standard cell"
  }

  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set hold_share  [expr {100.0 * $hold_area / $cell_area}]
  set slvt_share  [expr {100.0 * $slvt_cells / $cells}]

  puts [format "note: %s %d cells, %.1f um2 of cells and %.1f um2 of macros in a core of %.1f um2" \
          $stage $cells $cell_area $macro_area $core_area]

  # ---------------------------------------------------------------- items
  switch -- $stage {
    start {
      item "starting utilization" [format "%.1f %%" $utilization] \
        [format "%.0f +-%.0f %%" $start_utilization $utilization_tolerance] \
        [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}]
    }
    final {
      item "hold buffers ($hold_cells cells)" [format "%.1f um2, %.2f %%" $hold_area $hold_share] \
        [format "< %.0f %%" $hold_area_limit] [expr {$hold_share < $hold_area_limit}]
      item "SLVT cells ($slvt_cells of $cells)" [format "%.2f %%" $slvt_share] \
        [format "<= %.0f %%" $slvt_limit] [expr {$slvt_share <= $slvt_limit}]
      item "final utilization" [format "%.1f %%" $utilization] "report" 1
    }
    default {
      error "stage $stage is neither start nor final"
    }
  }

} message]} {
  puts "error: $message"
  incr failures
}

# ---------------------------------------------------------------- verdict
if {$failures} {
  puts "cell_mix $stage: FAIL ($failures)"
  exit 1
}
puts "cell_mix $stage: PASS"
exit 0
