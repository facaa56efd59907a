# ============================================================================
# eco.tcl : timing ECO on the routed database, after detailed routing
# ============================================================================
#
# The last setup and hold misses after detailed routing are mended here, on
# the routed database: the wires are extracted, each corner reads them, and
# where a setup end misses, repair_timing changes the cells of the failing
# paths without new buffers, cloned gates or swapped pins (sizes and
# threshold flavours; SLVT is allowed here for those cells only, within the
# SLVT cap that the cell-mix check judges); where hold is thin, it adds hold
# buffers. The changed cells are legalized, their nets lose their wires and
# are routed again incrementally. Every changed cell is written to
# REPORTS_DIR/5_2_eco_cells.tsv, and the slacks before and after to the
# log. With no miss, nothing changes and the list is empty.

set ::eco_report $::env(REPORTS_DIR)/5_2_eco_cells.tsv
set ::eco_spef   $::env(RESULTS_DIR)/5_2_eco.spef

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
}

proc eco_slacks {label} {
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  puts [format "eco: %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
  list $setup $hold
}

eco_extract
lassign [eco_slacks "after detailed routing"] setup hold

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Sign-off read up to 2 ps less hold at FF and 4 ps less setup at SS than
# this stage on host input paths (release 1.4 trials, 1.1 GHz: hold +1.8 ps
# here and -0.1 ps at sign-off, setup +3.7 ps here and -0.1 ps at sign-off),
# so hold is mended where it is under 4 ps, to 5 ps, and setup where it is
# under 6 ps, to 8 ps.
set hold_floor  4.0
set setup_floor 6.0

set changed {}
if {$setup < $setup_floor || $hold < $hold_floor} {
  log_cmd global_route -start_incremental
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

  # Spare cells stay as placed. Their logic cells are kept since placement;
  # the flops are kept for the sizing alone, since a kept flop would bar a
  # hold buffer on its scan input.
  set spare_flops [get_cells -quiet -filter "ref_name =~ SDF*" spare_*]
  if {$setup < $setup_floor} {
    set_dont_touch $spare_flops
    log_cmd repair_timing -setup -setup_margin 8 -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -skip_last_gasp -verbose
    unset_dont_touch $spare_flops
  }
  if {$hold < $hold_floor} {
    log_cmd repair_timing -hold -hold_margin 5 -verbose
  }
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  log_cmd detailed_placement

  # nets of every changed or added cell lose their wires
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq $now} continue
    lappend changed [list $name [expr {[dict exists $masters $name] ? [dict get $masters $name] : "(added)"}] $now]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  log_cmd global_route -end_incremental
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
  puts "eco: [llength $changed] cells changed, [dict size $nets] nets routed again"
  eco_extract
  eco_slacks "after the ECO"
} else {
  puts "eco: no setup or hold miss after detailed routing, so no cell changed"
}

set out [open $::eco_report w]
puts $out "# 5_2_eco_cells.tsv : cells changed by the timing ECO after detailed routing (flow/eco.tcl)"
puts $out "instance\tbefore\tafter"
foreach row $changed {
  puts $out [join $row \t]
}
close $out
