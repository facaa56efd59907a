# ============================================================================
# eco_hold_repaired.tcl : planted hold miss mended to the target
# ============================================================================

# Sourced after the timing ECO. The end of eco_fast_hold_buffers.tcl, and
# the worst end of each mode and corner, must meet the hold target.
set target [expr {5.0 + $::env(FLOW_HOLD_GAP_PS)}]
if {![info exists ::eco_planted]} {
  error "eco_hold_repaired: no planted end, so the test edit did not run"
}
lassign $::eco_planted end before edited
set now [get_property [lindex [find_timing_paths -scenes fast -path_delay min -to $end -group_path_count 1] 0] slack]
puts [format "eco_hold_repaired: hold at %s: %.1f ps before, %.1f ps after the test edit, %.1f ps after the hold pass (target %.1f ps)" \
        $end $before $edited $now $target]

set misses 0
foreach scene {slow fast shift_slow shift_fast} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack -group_path_count 1] 0]
  set slack [get_property $path slack]
  puts [format "eco_hold_repaired: %-10s worst hold %.1f ps at %s" $scene $slack [get_full_name [get_property $path endpoint]]]
  if {$slack < $target} {
    incr misses
  }
}
if {$now < $target || $misses} {
  error "eco_hold_repaired: FAIL, hold is under the $target ps target after the hold pass"
}
puts "eco_hold_repaired: PASS"
