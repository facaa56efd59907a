# ============================================================================
# eco_hold_buffers_kept.tcl : hold buffers keep their masters
# ============================================================================

# Sourced after the timing ECO. Every hold buffer that eco_hold_buffers_seen.tcl
# found on a failing setup path must keep its master.
if {![info exists ::eco_exposed]} {
  error "eco_hold_buffers_kept: no hold buffers noted, so the setup pass did not run"
}
set changed 0
dict for {name master} $::eco_exposed {
  set inst [[ord::get_db_block] findInst $name]
  set now  [expr {$inst eq "NULL" ? "(removed)" : [[$inst getMaster] getName]}]
  if {$now ne $master} {
    puts "eco_hold_buffers_kept: $name $master -> $now"
    incr changed
  }
}
if {$changed} {
  error "eco_hold_buffers_kept: FAIL, $changed of [dict size $::eco_exposed] hold buffers changed"
}
puts "eco_hold_buffers_kept: PASS, [dict size $::eco_exposed] hold buffers on failing setup paths kept their masters"
