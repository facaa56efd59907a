# ============================================================================
# placed_paths.tcl : failing endpoints by class, and the host request pairs
# ============================================================================
#
# Reads a placed or routed layout (DEF) at SS and FF with the functional
# constraints, parasitics estimated from the placement or extracted from
# the routed wires, and prints:
#
#   class  LABEL  COUNT  WORST    the setup endpoints at SS under 0 ps,
#                                 each in the first class that takes it
#   hold   ...                    the same at FF for hold
#   pair   BIT  IN  OUT  SUM      for each host_req_data / host_req_last /
#                                 host_req_valid bit: the host_req_ready
#                                 input path into the head flop that drives
#                                 it, plus that flop's output path, against
#                                 2 x (period - uncertainty - 650 ps)
#
# The pair check fails (exit 1) if any bit's sum is over its limit, if a
# bit has no head flop, or if a path cannot be found. The class report
# judges nothing. Environment: CHECK_DESIGN (DEF), CHECK_LEFS, CHECK_SDC,
# CHECK_RC_RULES and CHECK_WORK (for a routed layout),
# CHECK_SS_LIBS, CHECK_FF_LIBS, CHECK_RC_SCRIPT, PLATFORM_DIR, CHECK_EDIT
# (optional Tcl run on the database first, for a planted fault).

set failures 0
# Classes list endpoints up to this slack, so that a class that passes at
# placement still shows its worst slack.
set report_above 100
set uncertainty 30
set host_delay  650

proc item {label value limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts [format "%-58s %12s   %-12s %s" $label $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

if {[catch {

  suppress_message STA 1111
  suppress_message STA 1212

  define_corners SS FF
  foreach file $::env(CHECK_SS_LIBS) {
    read_liberty -corner SS $file
  }
  foreach file $::env(CHECK_FF_LIBS) {
    read_liberty -corner FF $file
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
  set block [ord::get_db_block]
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the libraries do not keep time in ps"
  }
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
  }

  # A routed layout is extracted and timed with its clock tree; a placed
  # one takes estimates and ideal clocks.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  source $::env(CHECK_RC_SCRIPT)
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
    set spef [file join $::env(CHECK_WORK) placed_paths.spef]
    write_spef $spef
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    set parasitics "extracted from the routed wires, clocks propagated"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement, ideal clocks"
  }
  foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
  }
  if {$routed} {
    set_propagated_clock [all_clocks]
  }

  set period [get_property [get_clocks core_clk] period]
  puts [format "note: core_clk period %.0f ps, parasitics %s" $period $parasitics]

  # ---------------------------------------------------------------- classes
  # Each failing endpoint goes to the first class whose test takes its
  # worst path. Names are flat instance names of the synthesized netlist.
  proc class_of {start end} {
    set start_cell [regsub {/[^/]+$} $start ""]
    set end_cell   [regsub {/[^/]+$} $end ""]
    if {$start eq "host_req_ready"}                                   { return host_req_ready_to_head }
    if {[regexp {^host_} $start]}                                     { return host_inputs }
    if {[regexp {^host_} $end]}                                       { return host_outputs }
    if {[string match u_prefetch.pf_distance* $start_cell]}           { return distance_configuration }
    if {[string match u_prefetch.u_issue.* $start_cell] && $start_cell eq $end_cell} { return issue_loop_same_flop }
    if {[string match u_prefetch.* $start_cell] && [regexp {u_issue\.(issue_|writeback_|pick|last_index|g_entry)} $end_cell]} { return issue_table_and_writeback }
    if {[string match u_prefetch.u_issue.* $start_cell] && [string match u_prefetch.* $end_cell]} { return issue_table_and_writeback }
    if {[regexp {u_tag_way} $start_cell] || ([string match u_line_cache.* $start_cell] && [regexp {u_data_|l1_} $end_cell])} { return l1_hit_path }
    return other
  }

  foreach {check corner kind} {setup SS max hold FF min} {
    set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 200000 \
                -endpoint_path_count 1 -slack_max $::report_above -unique_paths_to_endpoint]
    set stats [dict create]
    set worst_paths [dict create]
    set failing 0
    foreach end $ends {
      set start_pin [get_full_name [get_property $end startpoint]]
      set end_pin   [get_full_name [get_property $end endpoint]]
      set slack     [get_property $end slack]
      set class     [class_of $start_pin $end_pin]
      dict lappend stats $class $slack
      if {$slack < 0} {
        incr failing
      }
      if {![dict exists $worst_paths $class] || $slack < [lindex [dict get $worst_paths $class] 0]} {
        dict set worst_paths $class [list $slack $start_pin $end_pin]
      }
    }
    puts "$check at $corner: $failing endpoints under 0 ps, [llength $ends] under $::report_above ps"
    puts [format "%-6s %-28s %8s %8s %10s   %s" $check class "< 0 ps" "< $::report_above" worst "worst path"]
    foreach class [lsort [dict keys $stats]] {
      set slacks [dict get $stats $class]
      set under  [llength [lmap slack $slacks {if {$slack < 0} {set slack} else continue}]]
      lassign [dict get $worst_paths $class] worst start end
      puts [format "%-6s %-28s %8d %8d %10.1f ps   %s -> %s" $check $class $under [llength $slacks] $worst $start $end]
    }
  }

  # ---------------------------------------------------------------- host request pairs
  set in_budget  [expr {$period - $uncertainty - $host_delay}]
  set out_budget [expr {$period - $uncertainty - $host_delay}]
  set pair_limit [expr {$in_budget + $out_budget}]
  set worst_sum ""
  set bits 0
  foreach port [get_ports {host_req_data* host_req_last host_req_valid}] {
    set port_name [get_full_name $port]
    # The head flop is the startpoint of every path to the port.
    # Cells are kept as objects: their names hold brackets, which a name
    # pattern would read as a glob.
    set heads [dict create]
    set starts [lmap path [find_timing_paths -path_delay max -corner SS -to $port -group_path_count 100 -endpoint_path_count 100] {
      get_property $path startpoint
    }]
    foreach start $starts {
      set cell  [get_cells -quiet -of_objects $start]
      if {$cell ne ""} {
        dict set heads [get_full_name $cell] $cell
      } else {
        dict set heads [get_full_name $start] ""
      }
    }
    set flops [dict keys $heads]
    if {[llength $flops] != 1} {
      item "pair.$port_name.head_flop" "[llength $flops] flops" "1" 0
      continue
    }
    set flop [lindex $flops 0]
    set cell [dict get $heads $flop]
    if {$cell eq ""} {
      item "pair.$port_name.head_flop" "port $flop" "a flop" 0
      continue
    }
    # A path end lives only until the next search, so its slack is read
    # at once.
    set out_path [lindex [find_timing_paths -path_delay max -corner SS -from $cell -to $port] 0]
    set out_slack [expr {$out_path eq "" ? "" : [get_property $out_path slack]}]
    set in_path  [lindex [find_timing_paths -path_delay max -corner SS -from [get_ports host_req_ready] -to $cell] 0]
    set in_slack [expr {$in_path eq "" ? "" : [get_property $in_path slack]}]
    if {$out_slack eq "" || $in_slack eq ""} {
      item "pair.$port_name.paths" "missing" "both" 0
      continue
    }
    set in_delay  [expr {$in_budget - $in_slack}]
    set out_delay [expr {$out_budget - $out_slack}]
    set sum [expr {$in_delay + $out_delay}]
    incr bits
    if {$worst_sum eq "" || $sum > [lindex $worst_sum 0]} {
      set worst_sum [list $sum $port_name $flop $in_delay $out_delay]
    }
    set pass [expr {$sum <= $pair_limit + 1e-6}]
    if {!$pass || [info exists ::env(CHECK_VERBOSE)]} {
      item "pair.$port_name ($flop) in [format %.1f $in_delay] + out [format %.1f $out_delay]" [format "%.1f ps" $sum] [format "<= %.0f ps" $pair_limit] $pass
    }
  }
  if {$bits == 0} {
    item "pair.bits" "0" "> 0" 0
  } else {
    lassign $worst_sum sum port_name flop in_delay out_delay
    item "pair.worst of $bits bits: $port_name in [format %.1f $in_delay] + out [format %.1f $out_delay]" \
      [format "%.1f ps" $sum] [format "<= %.0f ps" $pair_limit] [expr {$sum <= $pair_limit + 1e-6}]
  }

} message]} {
  puts "FAIL placed paths: $message"
  exit 1
}

if {$failures} {
  puts "FAIL placed paths: $failures items failed"
  exit 1
}
puts "PASS placed paths"
exit 0
