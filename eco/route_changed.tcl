# ============================================================================
# route_changed.tcl : routes only the changed nets of an ECO
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)

set block [ord::get_db_block]

# ---------------------------------------------------------------- changed nets
set changed [dict create]
set record [open $::env(ECO_RECORD)]
foreach line [split [read $record] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "net"} {
    dict set changed [lindex $fields 1] 1
  }
}
close $record

# ---------------------------------------------------------------- held nets
# The router moves wires of routed nets to make way, whatever their wire
# type or dont_touch, but never those of a special net. Every net that the
# ECO did not change therefore becomes special here, its wiring copied shape
# by shape into special wires. This session starts from the DEF, so that
# either tool can run it, and its database is never written.
set held 0
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: [dict size $changed] nets to route, $held held as special nets"

# ---------------------------------------------------------------- routing
source $::env(FASTROUTE_TCL)
global_route
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report]} {
  error "eco: violations left on the changed nets, see $drc_report"
}

write_def $::env(ECO_ROUTED_DEF)
