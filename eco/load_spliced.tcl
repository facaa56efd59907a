# ============================================================================
# load_spliced.tcl : spliced ECO layout into the flow's database
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

# ---------------------------------------------------------------- checks
# Opens, shorts and spacing of the whole layout, changed and held nets
# together, and antennas.
source $::env(FASTROUTE_TCL)
set faults [check_wiring]
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
detailed_route -check_only -output_drc $drc_report -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {$faults} {
  error "eco: $faults wiring faults in the spliced layout"
}
if {[file size $drc_report]} {
  error "eco: violations in the spliced layout, see $drc_report"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
