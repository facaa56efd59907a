# ============================================================================
# final_timing.tcl : routed slack and clock figures at each corner
# ============================================================================

# The stock final report reads the extracted parasitics once for all
# corners, which left hold at the fast corner a few ps off. Each corner
# reads them again here, as sign-off does.
set spef   $::env(RESULTS_DIR)/6_final.spef
set report $::env(REPORTS_DIR)/6_final_timing.rpt

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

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
