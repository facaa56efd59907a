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

# ---------------------------------------------------------------- long nets
# A changed net whose pins lie more than 40 um apart is routed on M6 and M7,
# at the double spacing of the clock rule. With its neighbours held, the
# router put most of the flag's reset net (130 um) on M5, and its slew at SS
# rose from 0.31 ns to 0.44 ns, over the 0.32 ns limit. On M6 and M7 at
# single spacing the held wires beside it still added 3 fF of coupling in
# the 1.1 GHz grade (0.33 ns).
set long {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$span > [ord::microns_to_dbu 40]} {
    lappend long $name
  }
}
puts "eco: [llength $long] changed nets on M6 and M7"

# ---------------------------------------------------------------- routing
source $::env(FASTROUTE_TCL)
set spaced [$block findNonDefaultRule CTS_NDR_0]
if {$spaced eq "NULL"} {
  error "eco: no rule CTS_NDR_0 in the patched DEF"
}
foreach name $long {
  [$block findNet $name] setNonDefaultRule $spaced
}
if {[llength $long]} {
  set_net_routing -layers M6-M7 [get_nets $long]
}
global_route
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report]} {
  error "eco: violations left on the changed nets, see $drc_report"
}

write_def $::env(ECO_ROUTED_DEF)
