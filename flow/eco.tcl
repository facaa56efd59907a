# ============================================================================
# eco.tcl : timing ECO on the routed database, after detailed routing
# ============================================================================

set ::flow_dir [file dirname [file normalize [info script]]]
source [file join $::flow_dir shift_mode.tcl]

# The routing stage does not bar the flow's dont-use cells, and without
# the bar the repairs here took HB delay cells and xp gates.
set_dont_use $::env(DONT_USE_CELLS)

set ::eco_spef   $::env(RESULTS_DIR)/5_2_eco.spef
set ::eco_scenes {}
foreach corner $::env(CORNERS) {
  lappend ::eco_scenes [list func $corner $corner] [list shift $corner shift_$corner]
}

# Sign-off reads less slack than this stage: FLOW_HOLD_GAP_PS less hold at
# FF, FLOW_SETUP_GAP_PS less setup at SS. Hold is repaired in both modes
# to 5 ps beyond its gap, and setup where it is under 2 ps beyond its gap,
# to 4 ps beyond it.
set hold_target  [expr {5.0 + $::env(FLOW_HOLD_GAP_PS)}]
set setup_floor  [expr {2.0 + $::env(FLOW_SETUP_GAP_PS)}]
set setup_margin [expr {4.0 + $::env(FLOW_SETUP_GAP_PS)}]
puts [format "eco: hold target %.1f ps, setup floor %.1f ps, setup margin %.1f ps" $hold_target $setup_floor $setup_margin]

# ---------------------------------------------------------------- procedures
# Sign-off times OpenROAD's extraction of the routed DEF, and the port
# budgets count from the register nearest the mean clock arrival on the
# extracted wires, so this stage does the same (run record r16).
proc eco_extract {} {
  set def $::env(RESULTS_DIR)/5_2_eco.def
  write_def $def
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_CUTS) $cuts
  set ::env(EXTRACT_SPEF) $::eco_spef
  file delete $::eco_spef
  exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    [file join $::flow_dir extract_routed.tcl] > $::env(LOG_DIR)/5_2_eco_extract.log 2>@1
  if {![file exists $::eco_spef]} {
    error "eco: no parasitics from the routed DEF, see 5_2_eco_extract.log"
  }
  foreach scene $::eco_scenes {
    read_spef -corner [lindex $scene 2] $::eco_spef
  }
  set ::clock_tree_built 1
  set_mode func
  source $::env(FUNC_SDC)
  foreach scene $::eco_scenes {
    read_spef -corner [lindex $scene 2] $::eco_spef
  }
}

proc eco_worst {scene delay} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "eco: no $delay path in scene $scene"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Worst setup and hold of each mode and corner, then of all four.
proc eco_slacks {label} {
  set setup 1e9
  set hold  1e9
  foreach scene $::eco_scenes {
    lassign $scene mode corner name
    lassign [eco_worst $name max] scene_setup setup_end
    lassign [eco_worst $name min] scene_hold hold_end
    puts [format "eco: %-22s %-5s %-4s setup %7.1f ps  hold %7.1f ps at %s" \
            $label $mode $corner $scene_setup $scene_hold $hold_end]
    set setup [expr {min($setup, $scene_setup)}]
    set hold  [expr {min($hold, $scene_hold)}]
  }
  puts [format "eco: %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
  list $setup $hold
}

proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Threshold flavour, slowest first.
proc eco_vt {master} {
  lsearch -exact {R L SL} [regsub {^.*_ASAP7_75t_} $master ""]
}

# Cells of the guard that now stand on a faster threshold than before.
proc eco_faster {before guarded} {
  set block  [ord::get_db_block]
  set faster {}
  foreach name $guarded {
    set was  [lindex [dict get $before $name] 0]
    set inst [$block findInst $name]
    set now  [expr {$inst eq "NULL" ? "(removed)" : [[$inst getMaster] getName]}]
    if {$inst eq "NULL" || [eco_vt $now] > [eco_vt $was]} {
      lappend faster "$name $was -> $now"
    }
  }
  return $faster
}

# Changed cells are legalized, every net of a cell whose master or place
# changed loses its wires, clock nets included, and those nets are routed
# again, the clock tree nets on the clock layers, and extracted. Returns
# the cells whose master changed, or that were added or removed.
proc eco_route_changes {before} {
  log_cmd detailed_placement
  set block   [ord::get_db_block]
  set after   [eco_cells]
  set changed {}
  set moved   0
  set nets    [dict create]
  dict for {name now} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "(added)"}]
    if {$was ne [lindex $now 0]} {
      lappend changed [list $name $was [lindex $now 0]]
    } else {
      incr moved
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      lappend changed [list $name [lindex $was 0] "(removed)"]
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {![info exists ::eco_clock_layers]} {
    uplevel #0 [list source [file join $::flow_dir .. tools clock_layers.tcl]]
    set ::eco_clock_layers 1
  }
  log_cmd global_route -end_incremental
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
  puts "eco: [llength $changed] cells changed and $moved moved, [dict size $nets] nets routed again"
  eco_extract
  return $changed
}

# Kept for the passes alone, then freed again, unless they were kept before.
proc eco_keep {names} {
  set block [ord::get_db_block]
  set kept  {}
  foreach name $names {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  return $kept
}

proc eco_free {kept} {
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
}

# Test cases change the design between the passes through these files.
proc eco_edit {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return 0
  }
  puts "eco: $name $::env($name)"
  uplevel #0 [list source $::env($name)]
  return 1
}

# ---------------------------------------------------------------- timing after detailed routing
eco_extract
lassign [eco_slacks "after detailed routing"] setup hold

# ---------------------------------------------------------------- guarded cells
# No pass may move a hold buffer, or a cell that the leakage recovery
# raised, to a faster threshold. Hold repair names its buffers hold<n>.
set block   [ord::get_db_block]
set guarded {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend guarded [$inst getName]
  }
}
set hold_buffers [llength $guarded]
set raised_list  $::env(RESULTS_DIR)/leakage_raised.txt
set raised       0
if {[file exists $raised_list]} {
  set in [open $raised_list]
  foreach line [split [read $in] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} continue
    if {[$block findInst $name] eq "NULL"} {
      error "eco: $raised_list names $name, which is not in the design"
    }
    lappend guarded $name
    incr raised
  }
  close $in
}
set guarded [lsort -unique $guarded]
puts "eco: $hold_buffers hold buffers and $raised raised cells keep their threshold"

# ---------------------------------------------------------------- design rule pass
# The repair after the first global route sees the nets that the func
# mode holds constant (pre_global_route.tcl), but only on estimated wires.
# Slew and capacitance are judged again here on the extracted wires, with
# the func mode's constant ports let go, within ECO_DRV_MARGIN percent of
# their limits and with the same guard as the passes below; the constants
# are then set again. In an ordinary run the pass changes nothing (run
# record r22); in run record r21 it mended test_mode, 425 ps at SS against
# 320 ps behind one BUFx2.
set start [eco_cells]
log_cmd global_route -start_incremental
set kept [eco_keep $guarded]
set_mode func
set held [get_ports {test_mode scan_en scan_clk}]
unset_case_analysis $held
log_cmd repair_design -slew_margin $::env(ECO_DRV_MARGIN) -cap_margin $::env(ECO_DRV_MARGIN) -verbose
set_case_analysis 0 $held
eco_free $kept
set faster [eco_faster $start $guarded]
if {[llength $faster]} {
  error "eco: the design rule pass moved [llength $faster] hold buffers or raised cells to a faster threshold"
}
set drv_changed 0
dict for {name now} [eco_cells] {
  if {![dict exists $start $name] || [dict get $start $name] ne $now} {
    set drv_changed 1
    break
  }
}
set changed [dict create]
if {$drv_changed || [dict size $start] != [dict size [eco_cells]]} {
  foreach row [eco_route_changes $start] {
    dict set changed [lindex $row 0] [list {*}$row design_rules]
  }
  lassign [eco_slacks "after the design rule pass"] setup hold
} else {
  log_cmd global_route -end_incremental
  puts "eco: no design rule pass change"
}

# ---------------------------------------------------------------- clock gate pass
# The smallest gates are sized again after the first global route on
# estimated wires (pre_global_route.tcl), and the larger ones not at all
# before this point. A gate whose registers see a clock slew over
# ECO_GATE_SLEW_PS at SS on the extracted wires takes the next cell of
# CLOCK_GATE_CELLS. Sign-off allows 60 ps at TT, and these leaves read 1.47
# to 1.49 times their TT slew at SS: in run record r21 (trial t7) two ICGx2
# copies over 49 um of the south band read 89.4 and 86.7 ps at SS, and 60.0
# and 58.6 ps at TT.
set gate_cells [lmap {cell most} $::env(CLOCK_GATE_CELLS) {set cell}]
set start [eco_cells]
set_scene [lindex $::env(CORNERS) 0]
set resized {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set inst   [$block findInst [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  set index  [lsearch -exact $gate_cells $master]
  if {$index < 0} continue
  set worst 0.0
  set gclk [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $::env(ECO_GATE_SLEW_PS)} continue
  if {$index + 1 >= [llength $gate_cells]} {
    puts [format "eco: clock gate %s (%s) leaves %.1f ps at SS and has no larger cell" [$inst getName] $master $worst]
    continue
  }
  lappend resized [list $inst [lindex $gate_cells [expr {$index + 1}]] $worst]
}
if {[llength $resized]} {
  log_cmd global_route -start_incremental
  foreach item $resized {
    lassign $item inst cell worst
    puts [format "eco: clock gate %s %s -> %s, %.1f ps at SS" [$inst getName] [[$inst getMaster] getName] $cell $worst]
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  foreach row [eco_route_changes $start] {
    lassign $row name was now
    if {[dict exists $changed $name]} {
      dict set changed $name [list $name [lindex [dict get $changed $name] 1] $now [lindex [dict get $changed $name] 3],clock_gates]
    } else {
      dict set changed $name [list {*}$row clock_gates]
    }
  }
  lassign [eco_slacks "after the clock gate pass"] setup hold
} else {
  puts [format "eco: no clock gate pass, every gate leaves %.1f ps or less at SS" $::env(ECO_GATE_SLEW_PS)]
}

# ---------------------------------------------------------------- setup pass
# Sizes and threshold flavours only: no new buffers, cloned gates or
# swapped pins. SLVT is allowed here for the changed cells alone, within
# the SLVT cap that the cell-mix check judges, and the scan flops may
# change size. Spare logic cells are kept since placement. Spare flops are
# kept for this pass alone, since a kept flop would bar a hold buffer on
# its scan input.
set start   [eco_cells]
if {$setup < $setup_floor} {
  log_cmd global_route -start_incremental
  set spare_flops [get_cells -quiet -filter "ref_name =~ SDF*" spare_*]
  set kept [eco_keep [concat $guarded [lmap cell $spare_flops {get_full_name $cell}]]]
  unset_dont_use [get_lib_cells {*_ASAP7_75t_SL SDFH*}]
  set_dont_use [lsearch -all -inline -not -regexp $::env(DONT_USE_CELLS) {^(SDF\*|\*_ASAP7_75t_SL)$}]
  eco_edit ECO_EDIT_BEFORE_SETUP
  log_cmd repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -verbose
  set_dont_use $::env(DONT_USE_CELLS)
  eco_free $kept

  set faster [eco_faster $start $guarded]
  foreach line $faster {
    puts "eco: setup pass made a guarded cell faster: $line"
  }
  if {[llength $faster]} {
    error "eco: the setup pass moved [llength $faster] hold buffers or raised cells to a faster threshold"
  }
  foreach row [eco_route_changes $start] {
    lassign $row name was now
    if {[dict exists $changed $name]} {
      dict set changed $name [list $name [lindex [dict get $changed $name] 1] $now [lindex [dict get $changed $name] 3],setup]
    } else {
      dict set changed $name [list {*}$row setup]
    }
  }
  lassign [eco_slacks "after the setup pass"] setup hold
} else {
  puts [format "eco: no setup pass, worst setup %.1f ps is not under %.1f ps" $setup $setup_floor]
}

# ---------------------------------------------------------------- hold pass
# The setup pass can speed up gates on host inputs, so hold is judged from
# the timing on the new wires. Without -hold_missed_only the repair also
# pads ends that meet the target: about 1,950 buffers in place of 28 on
# the 1.1 GHz grade.
if {[eco_edit ECO_EDIT_BEFORE_HOLD]} {
  set hold [lindex [eco_slacks "after the test edit"] 1]
}
set middle [eco_cells]
if {$hold < $hold_target} {
  log_cmd global_route -start_incremental
  set kept [eco_keep $guarded]
  log_cmd repair_timing -hold -hold_margin $hold_target -hold_missed_only -verbose
  eco_free $kept

  set faster [eco_faster $middle $guarded]
  foreach line $faster {
    puts "eco: hold pass made a guarded cell faster: $line"
  }
  if {[llength $faster]} {
    error "eco: the hold pass moved [llength $faster] hold buffers or raised cells to a faster threshold"
  }
  foreach row [eco_route_changes $middle] {
    lassign $row name was now
    if {[dict exists $changed $name]} {
      dict set changed $name [list $name [lindex [dict get $changed $name] 1] $now [lindex [dict get $changed $name] 3],hold]
    } else {
      dict set changed $name [list {*}$row hold]
    }
  }
  lassign [eco_slacks "after the hold pass"] setup hold
} else {
  puts [format "eco: no hold pass, worst hold %.1f ps is not under %.1f ps" $hold $hold_target]
}

# Misses left are written down here; sign-off judges them.
if {$setup < $setup_floor} {
  puts [format "eco: setup stays under its floor: %.1f ps against %.1f ps" $setup $setup_floor]
}
if {$hold < $hold_target} {
  puts [format "eco: hold stays under its target: %.1f ps against %.1f ps" $hold $hold_target]
}

# ---------------------------------------------------------------- cell list
set out [open $::env(REPORTS_DIR)/5_2_eco_cells.tsv w]
puts $out "# 5_2_eco_cells.tsv : cells changed by the timing ECO after detailed routing (flow/eco.tcl)"
puts $out "instance\tbefore\tafter\tpass"
foreach name [lsort [dict keys $changed]] {
  puts $out [join [dict get $changed $name] \t]
}
close $out
puts "eco: [dict size $changed] cells in 5_2_eco_cells.tsv"
