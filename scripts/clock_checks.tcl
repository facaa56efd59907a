# ============================================================================
# clock_checks.tcl : core_clk schedule, insertion delay and clock slew
# ============================================================================

# ---------------------------------------------------------------- limits
# The specification's limits, in ps.
set scheduled_clock   core_clk
set reference_group   port_registers
set insertion_limit   350
set main_tree_limit   250
set arrival_tolerance 20
set skew_limit        80

set mode     ""
set corners  {SS FF}
set failures 0

proc item {label value limit pass} {
  global mode failures
  if {!$pass} {
    incr failures
  }
  puts [format "%-6s %-52s %12s   %-14s %s" $mode $label $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc ps {value} {
  format "%.1f ps" $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Runs a report and returns its text.
proc captured {command} {
  sta::redirect_string_begin
  eval $command
  sta::redirect_string_end
}

if {[catch {

  set mode $::env(CHECK_MODE)
  set work $::env(CHECK_WORK)

  # ---------------------------------------------------------------- libraries and design
  # Some kit cells have arcs that differ between the SS and FF views, or that
  # start at an output pin. Each such cell is told of at every corner, so
  # those two warnings are muted.
  suppress_message STA 1111
  suppress_message STA 1212

  define_corners {*}$corners
  foreach file $::env(CHECK_SS_LIBS) {
    read_liberty -corner SS $file
  }
  foreach file $::env(CHECK_FF_LIBS) {
    read_liberty -corner FF $file
  }

  if {[file extension $::env(CHECK_DESIGN)] eq ".odb"} {
    read_db $::env(CHECK_DESIGN)
  } else {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DESIGN)
  }
  set block [ord::get_db_block]

  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the libraries do not keep time in ps"
  }

  # ---------------------------------------------------------------- parasitics
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  # ASAP7 has one set of extraction rules, so both corners take the same
  # parasitics.
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spefs $::env(CHECK_SPEF)
    if {[llength $spefs] == 1} {
      lappend spefs [lindex $spefs 0]
    }
    foreach corner $corners spef $spefs {
      read_spef -corner $corner $spef
    }
    set parasitics "read from SPEF"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
    set spef [file join $work $mode.spef]
    write_spef $spef
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted from the routed wires"
  } else {
    source $::env(CHECK_RC_SCRIPT)
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  }
  puts "note: $mode parasitics $parasitics"

  # ---------------------------------------------------------------- constraints
  # The slew limit of each clock path is recorded as the SDC sets it. A clock
  # given as an object arrives as a SWIG pointer, which get_name reads.
  set slew_limits [dict create]
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    global slew_limits
    set positional [lsearch -all -inline -not -regexp $args {^-[a-z_]+$}]
    if {"-clock_path" in $args} {
      lassign $positional limit objects
      foreach object $objects {
        set name [expr {[regexp {^_[0-9a-f]+_p_Clock$} $object] ? [get_name $object] : $object}]
        if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
          dict set slew_limits $name $limit
        }
      }
    }
    sdc_set_max_transition {*}$args
  }

  set ::clock_tree_built 1
  foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # ---------------------------------------------------------------- clock schedule
  if {[info exists ::env(CHECK_SCHEDULE)] && $::env(CHECK_SCHEDULE) ne ""} {

    # schedule file
    set groups {}
    set header {}
    set file [open $::env(CHECK_SCHEDULE)]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(#.*)?$} $line]} continue
      set fields [lmap field [split [regsub -all {\t+} [string trim $line] \t] \t] {string trim $field}]
      if {$header eq ""} {
        set header $fields
        if {$header ne {group clock patterns target_ps reason}} {
          error "schedule header is not: group clock patterns target_ps reason"
        }
        continue
      }
      lassign $fields group clock patterns target reason
      if {[llength $fields] != 5 || ![string is double -strict $target] || $reason eq ""} {
        error "unparsed schedule line: $line"
      }
      if {$clock ne $scheduled_clock} {
        error "schedule group $group names $clock, and only $scheduled_clock carries a schedule"
      }
      lappend groups [list $group $patterns [expr {double($target)}] $reason]
    }
    close $file
    if {[lsearch -index 0 $groups $reference_group] < 0} {
      error "schedule has no $reference_group group"
    }

    # sinks of the scheduled clock
    # all_registers leaves out the macros, whose clock pins are added by
    # hand. Clock gates are part of the tree, and the lockup latches take
    # data only in shift mode.
    set sinks [dict create]
    foreach pin [all_registers -rise_clock $scheduled_clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} continue
      dict set sinks [get_full_name $cell] $pin
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin] && $scheduled_clock in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
          dict set sinks [get_full_name [get_cells -of_objects $pin]] $pin
        }
      }
    }
    if {![dict size $sinks]} {
      error "$scheduled_clock reaches no register"
    }

    # port registers
    set port_registers [dict create]
    foreach group $groups {
      foreach pattern [lindex $group 1] {
        if {![regexp {^port:(.*)$} $pattern -> port_pattern]} continue
        set cells {}
        set inputs  [get_ports -quiet $port_pattern -filter "direction == input"]
        set outputs [get_ports -quiet $port_pattern -filter "direction == output"]
        if {[llength $inputs]} {
          lappend cells {*}[get_fanout -from $inputs -endpoints_only -flat -only_cells]
        }
        if {[llength $outputs]} {
          lappend cells {*}[get_fanin -to $outputs -startpoints_only -flat -only_cells]
        }
        foreach cell $cells {
          dict set port_registers $pattern [get_full_name $cell] 1
        }
      }
    }

    # group of each sink
    set group_of [dict create]
    set matched  [dict create]
    dict for {name pin} $sinks {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set plain  [string map {\\ {}} $name]
      foreach group $groups {
        lassign $group group_name patterns
        foreach pattern $patterns {
          if {[string match port:* $pattern]} {
            set hit [dict exists $port_registers $pattern $name]
          } else {
            set hit [expr {[string match $pattern $plain] || [string match $pattern $master]}]
          }
          if {!$hit} continue
          dict set matched $pattern 1
          if {[dict exists $group_of $name] && [dict get $group_of $name] ne $group_name} {
            error "$name falls in both [dict get $group_of $name] and $group_name"
          }
          dict set group_of $name $group_name
        }
      }
    }

    # arrivals, midway between early and late
    set arrivals [dict create]
    dict for {name pin} $sinks {
      foreach corner $corners {
        set text [captured [list report_arrival -scene $corner -digits 3 $pin]]
        set head "($scheduled_clock ^) r "
        set at   [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
          error "no rising arrival of $scheduled_clock at [get_full_name $pin]"
        }
        dict set arrivals $corner $name [expr {($early + $late) / 2.0}]
      }
    }

    # reference and group means
    set target_of [dict create]
    foreach group $groups {
      dict set target_of [lindex $group 0] [lindex $group 2]
    }
    set members [dict create]
    dict for {name group_name} $group_of {
      dict lappend members $group_name $name
    }

    # patterns
    foreach group $groups {
      foreach pattern [lindex $group 1] {
        item "pattern [lindex $group 0] $pattern" \
          [expr {[dict exists $matched $pattern] ? "matched" : "nothing"}] "matches" [dict exists $matched $pattern]
      }
    }
    if {![dict exists $members $reference_group]} {
      error "$reference_group takes no register, so there is no reference"
    }

    puts "note: $mode $scheduled_clock has [dict size $sinks] register and macro clock pins"
    foreach corner $corners {
      set reference($corner) [mean [lmap name [dict get $members $reference_group] {dict get $arrivals $corner $name}]]
      puts [format "note: %s %s reference at %s, mean of %d %s" $mode $corner [ps $reference($corner)] \
              [llength [dict get $members $reference_group]] $reference_group]
    }

    # The port budgets of sign-off count from the mean arrival over all
    # registers of the clock, and the schedule from the port registers'
    # mean: an offset on a large group would move the first from the second.
    set flops [lmap name [dict keys $sinks] {
      if {[string match fakeram* [get_property [get_cells -of_objects [dict get $sinks $name]] ref_name]]} continue
      set name
    }]
    foreach corner $corners {
      set all_mean [mean [lmap name $flops {dict get $arrivals $corner $name}]]
      item "port registers' mean against all [llength $flops] registers' $corner" \
        [format "%+.1f ps" [expr {$reference($corner) - $all_mean}]] "report" 1
      puts [format "note: %s %s mean over all %s registers %s, port registers %s" $mode $corner \
              $scheduled_clock [ps $all_mean] [ps $reference($corner)]]
    }

    # insertion delay
    foreach corner $corners {
      set all  [dict values [dict get $arrivals $corner]]
      set main [lmap name [dict keys $sinks] {
        if {[dict exists $group_of $name] && [dict get $target_of [dict get $group_of $name]] != 0} continue
        dict get $arrivals $corner $name
      }]
      set latest      [tcl::mathfunc::max {*}$all]
      set main_latest [tcl::mathfunc::max {*}$main]
      if {$corner eq "SS"} {
        item "$scheduled_clock insertion delay $corner" [ps $latest] "<= $insertion_limit ps" [expr {$latest <= $insertion_limit}]
        item "$scheduled_clock main register tree $corner" [ps $main_latest] "<= $main_tree_limit ps" [expr {$main_latest <= $main_tree_limit}]
      } else {
        item "$scheduled_clock insertion delay $corner" [ps $latest] "report" 1
        item "$scheduled_clock main register tree $corner" [ps $main_latest] "report" 1
      }
    }

    # achieved group arrivals
    foreach group $groups {
      lassign $group group_name patterns target reason
      foreach corner $corners {
        set achieved($group_name,$corner) none
        if {![dict exists $members $group_name]} {
          item "group $group_name $corner (target [format %+.0f $target] ps)" "no sinks" "+-$arrival_tolerance ps" 0
          continue
        }
        set achieved($group_name,$corner) \
          [expr {[mean [lmap name [dict get $members $group_name] {dict get $arrivals $corner $name}]] - $reference($corner)}]
        if {$group_name eq $reference_group} continue
        set miss [expr {abs($achieved($group_name,$corner) - $target)}]
        item "group $group_name $corner (target [format %+.0f $target] ps)" [ps $achieved($group_name,$corner)] \
          "+-$arrival_tolerance ps" [expr {$miss <= $arrival_tolerance}]
      }
    }

    # skew outside the schedule
    foreach corner $corners {
      set deviations {}
      dict for {name pin} $sinks {
        set target [expr {[dict exists $group_of $name] ? [dict get $target_of [dict get $group_of $name]] : 0}]
        lappend deviations [list $name [expr {[dict get $arrivals $corner $name] - $reference($corner) - $target}]]
      }
      set deviations [lsort -real -index 1 $deviations]
      set earliest [lindex $deviations 0]
      set latest   [lindex $deviations end]
      set spread   [expr {[lindex $latest 1] - [lindex $earliest 1]}]
      item "skew outside the schedule $corner" [ps $spread] "<= $skew_limit ps" [expr {$spread <= $skew_limit}]
      puts [format "note: %s %s earliest %s %s, latest %s %s" $mode $corner \
              [lindex $earliest 0] [ps [lindex $earliest 1]] [lindex $latest 0] [ps [lindex $latest 1]]]
    }

    # hard paths of the schedule
    # The L1 hit path runs from the tag macros' clock pins into the data
    # macros. Its slack at SS is also how much later the tag macros' data may
    # arrive before the path needs an offset.
    set tag_clocks  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x28"] -filter "name == clk"]
    set data_master $::env(DATA_MACRO_MASTER)
    set data_pins   [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $data_master"] -filter "direction == input && name != clk"]
    if {![llength $tag_clocks] || ![llength $data_pins]} {
      error "no [expr {[llength $tag_clocks] ? $data_master : {fakeram7_64x28}}] macro found for the L1 hit path"
    }
    set issue_clock {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[string match u_prefetch.u_issue.* [get_full_name $pin]]} {
        lappend issue_clock $pin
      }
    }
    set issue_data {}
    foreach pin [all_registers -edge_triggered -data_pins] {
      if {[string match u_prefetch.u_issue.* [get_full_name $pin]]} {
        lappend issue_data $pin
      }
    }
    set hard {}
    foreach {label from to} [list "L1 hit path" $tag_clocks $data_pins "stride issue loop" $issue_clock $issue_data] {
      set path [lindex [find_timing_paths -from $from -to $to -path_delay max -scenes SS -sort_by_slack] 0]
      if {$path eq ""} {
        error "no $label found"
      }
      set slack [sta::time_sta_ui [$path slack]]
      item "$label slack SS" [ps $slack] ">= 0 ps" [expr {$slack >= 0}]
      lappend hard $label $slack
    }

    # hand-off file
    set handoff [open $::env(CHECK_HANDOFF) w]
    puts $handoff "# [file tail $::env(CHECK_HANDOFF)] : achieved core_clk arrivals of the skew schedule"
    set run [expr {[info exists ::env(CHECK_RUN)] ? $::env(CHECK_RUN) : "unnamed"}]
    puts $handoff "# Written by scripts/clock_checks.tcl from [file tail $::env(CHECK_DESIGN)] of run $run, parasitics $parasitics."
    puts $handoff "# Arrivals in ps against the mean arrival at the port registers, at SS and FF."
    foreach {label slack} $hard {
      puts $handoff [format "# %s slack at SS: %+.1f ps" $label $slack]
    }
    puts $handoff [format "# The tag macros' data may arrive %.1f ps later at SS before the L1 hit path needs an offset." [lindex $hard 1]]
    puts $handoff "group\tclock\ttarget_ps\tachieved_ss_ps\tachieved_ff_ps\treason"
    foreach group $groups {
      lassign $group group_name patterns target reason
      set figures [lmap corner $corners {
        if {$achieved($group_name,$corner) eq "none"} {
          string cat none
        } else {
          format %+.1f $achieved($group_name,$corner)
        }
      }]
      puts $handoff [join [list $group_name $scheduled_clock [format %+.0f $target] {*}$figures $reason] \t]
    }
    close $handoff
    puts "note: $mode achieved arrivals written to $::env(CHECK_HANDOFF)"
  }

  # ---------------------------------------------------------------- clock tree slew
  if {![dict size $slew_limits]} {
    puts "note: $mode SDC sets no clock-path slew limit, so clock slew is not measured"
  } else {
    set tree_pins {}
    foreach pin [get_pins -hierarchical *] {
      if {[sta::is_clock $pin]} {
        lappend tree_pins $pin
      }
    }

    dict for {clock limit} $slew_limits {
      foreach corner $corners {
        set worst     0.0
        set worst_pin ""
        set measured  0
        set over      {}
        foreach pin $tree_pins {
          if {$clock ni [lmap object [get_property $pin clocks] {get_name $object}]} continue
          set text [captured [list report_slews -scenes $corner -digits 3 $pin]]
          if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "no slew at [get_full_name $pin]"
          }
          set slew [expr {max($rise, $fall)}]
          incr measured
          if {$slew > $worst} {
            set worst     $slew
            set worst_pin [get_full_name $pin]
          }
          if {$slew > $limit} {
            lappend over [list [get_full_name $pin] $slew]
          }
        }
        if {!$measured} {
          error "$clock has no clock tree pins in $mode"
        }
        item "$clock tree slew $corner ($measured pins)" [ps $worst] "<= $limit ps" [expr {![llength $over]}]
        puts "note: $mode $corner worst clock slew of $clock at $worst_pin"
        set over [lsort -real -decreasing -index 1 $over]
        foreach entry [lrange $over 0 19] {
          puts [format "note: %s %s %s slew %s over the limit" $mode $corner [lindex $entry 0] [ps [lindex $entry 1]]]
        }
        if {[llength $over] > 20} {
          puts "note: $mode $corner [llength $over] pins of $clock over the limit in all"
        }
      }
    }
  }

} message]} {
  puts "error: $message"
  incr failures
}

# ---------------------------------------------------------------- verdict
if {$failures} {
  puts "clock_checks $mode: FAIL ($failures)"
  exit 1
}
puts "clock_checks $mode: PASS"
exit 0
