# ============================================================================
# synth.tcl : gatesyn synthesis of guanaco_sb for ASAP7
# ============================================================================

set top        $::env(DESIGN_NAME)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set output_dir $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# The first file sets the time unit, and the SRAM views come last. gatesyn
# mixes the Vt flavours given by cost.
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, so every flop stays a DFFHQN that the floorplan
# step can swap for an SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------- registers
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL and equivalence checks can pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock muxes and gates are instantiated through their wrappers and must
# reach the layout as written, also where an enable is constant.
set_dont_touch [get_cells -hierarchical *_clk_mux]
set_dont_touch [get_cells -hierarchical *u_icg]

# Combinational nets that a later metal-only ECO taps keep their names
# and drivers.
set kept_nets {}
set kept_file [open $::env(KEPT_NETS)]
foreach line [split [read $kept_file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend kept_nets [lindex $line 0]
}
close $kept_file
set_dont_touch [get_nets $kept_nets]

# ---------------------------------------------------------------- synthesis
synthesize -stages $output_dir/stages

report_results               > $output_dir/results.rpt
report_cell_usage -flat      > $output_dir/cells.rpt
report_checks -path_count 20 > $output_dir/paths.rpt

write_register_record $output_dir/registers.tsv
write_netlist         $output_dir/$top.v
