# ============================================================================
# eco_hold_buffers_seen.tcl : hold buffers on setup paths under the floor
# ============================================================================

# Sourced just before the timing ECO's setup repair. Every hold buffer on
# a path at SS under the setup floor is noted with its master, and at
# least one must be there, or the case tests nothing.
set floor [expr {2.0 + $::env(FLOW_SETUP_GAP_PS)}]
set ::eco_exposed [dict create]
set ends 0
foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
  set found 0
  foreach point [get_property $path points] {
    if {[regexp {^(hold[0-9]+)/} [get_full_name [get_property $point pin]] -> name]} {
      dict set ::eco_exposed $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
      set found 1
    }
  }
  incr ends $found
}
if {![dict size $::eco_exposed]} {
  error "eco_hold_buffers_seen: no hold buffer on a setup path under $floor ps"
}
puts "eco_hold_buffers_seen: [dict size $::eco_exposed] hold buffers on $ends setup paths under $floor ps"
