# ============================================================================
# eco_hold_buffers_freed.tcl : hold buffers on failing paths left unguarded
# ============================================================================

# Sourced just before the timing ECO's setup repair. The hold buffers on
# setup paths under the floor lose the guard's dont_touch, so that the
# repair may speed them up and the stage's own check must fail.
source [file join [file dirname [file normalize [info script]]] eco_hold_buffers_seen.tcl]

dict for {name master} $::eco_exposed {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}
puts "eco_hold_buffers_freed: [dict size $::eco_exposed] hold buffers left free"
