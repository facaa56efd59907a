# ============================================================================
# final_timing.tcl : routed slack and clock figures at each corner
# ============================================================================

# ---------------------------------------------------------------- parasitics
# Sign-off times OpenROAD's extraction of the routed DEF. The router's own
# extraction differs from it net by net, by up to 7 ps of host input slack
# in run r16, so this report times the same extraction, with the via
# resistances of this database.
set spef   $::env(RESULTS_DIR)/6_final_timing.spef
set report $::env(REPORTS_DIR)/6_final_timing.rpt

set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend cuts [$layer getName] [$layer getResistance]
  }
}
set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(EXTRACT_DEF)  $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_CUTS) $cuts
set ::env(EXTRACT_SPEF) $spef
file delete $spef
exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] extract_routed.tcl] > $::env(LOG_DIR)/6_final_extract.log 2>@1
if {![file exists $spef]} {
  error "final timing: no parasitics from the routed DEF, see 6_final_extract.log"
}

# ---------------------------------------------------------------- port budgets
# Port delays count from the register nearest the mean clock arrival, which
# is chosen when the constraints are read, and the flow's SDC keeps the one
# chosen after the clock tree. The constraints are read again on the
# extracted wires, and the wires again after them, as sign-off does.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set_mode func
source $::env(FUNC_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# ---------------------------------------------------------------- slack and skew
file delete $report
foreach corner $::env(CORNERS) {
  set out [open $report a]
  puts $out "corner $corner"
  close $out
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end -digits 1 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end -digits 1 >> $report
  report_clock_skew -corner $corner -digits 1 >> $report
}

# ---------------------------------------------------------------- spare cells
# Every spare cell must keep the master and place that it was given after
# the first global placement. The list goes to the hand-off.
source [file join [file dirname [info script]] spare_list.tcl]
set listed  [spare_list_write $::env(RESULTS_DIR)/6_final_spare_cells.tsv "flow/final_timing.tcl from 6_final.odb"]
set changes [spare_list_changes $::env(RESULTS_DIR)/spare_cells.tsv]
foreach change [lrange $changes 0 19] {
  puts "spare cells: $change"
}
if {[llength $changes]} {
  error "spare cells: [llength $changes] of $listed changed since placement"
}
puts "spare cells: $listed kept their masters and places"

# Spare flops hang on the root of their clock, and the tree must have
# balanced them with the other registers of that clock: each arrives within
# their spread, widened at either end by a tenth of it or 5 ps, whichever is
# more. The cfg_clk registers of a grade spread by only 11 ps, and a spare a
# picosecond or two outside that is as balanced as its neighbours.
proc rising_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "spare cells: no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set domains [clock_domains {core_clk emu_clk cfg_clk}]
set spread_out 0
foreach corner $::env(CORNERS) {
  foreach clock {core_clk emu_clk cfg_clk} {
    set others {}
    set spares {}
    dict for {name port} $domains {
      if {$port ne $clock} continue
      set pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
      set arrival [rising_arrival $pin $corner $clock]
      if {[string match spare_* $name]} {
        lappend spares $arrival
      } else {
        lappend others $arrival
      }
    }
    if {![llength $spares]} continue
    set low  [tcl::mathfunc::min {*}$others]
    set high [tcl::mathfunc::max {*}$others]
    set slack  [expr {max(0.1 * ($high - $low), 5.0)}]
    set inside [expr {[tcl::mathfunc::min {*}$spares] >= $low - $slack && [tcl::mathfunc::max {*}$spares] <= $high + $slack}]
    if {!$inside} {
      incr spread_out
    }
    puts [format "spare cells: %s %s %d spare flops at %.1f to %.1f ps, %d registers at %.1f to %.1f ps, %s" \
            $corner $clock [llength $spares] [tcl::mathfunc::min {*}$spares] [tcl::mathfunc::max {*}$spares] \
            [llength $others] $low $high [expr {$inside ? "inside" : "OUTSIDE"}]]
  }
}
if {$spread_out} {
  error "spare cells: spare flop arrivals outside the spread of their clock's registers"
}
