# ============================================================================
# eco_replay.tcl : timing ECO stage alone on a routed database
# ============================================================================

# The database is loaded as the routing stage loads it, so that eco.tcl
# runs as it does after detailed routing, without routing the block again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_in.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

source [file join [file dirname [file normalize [info script]]] eco.tcl]

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco_replay: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# A test case judges the result here.
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) ne ""} {
  puts "eco_replay: ECO_CHECK $::env(ECO_CHECK)"
  source $::env(ECO_CHECK)
}
