# ============================================================================
# extract_routed.tcl : routed DEF extracted by OpenROAD for timing
# ============================================================================

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance.
foreach {layer ohms} $::env(EXTRACT_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
