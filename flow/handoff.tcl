# ============================================================================
# handoff.tcl : hand-off views of guanaco_sb for one mode and corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set out    $::env(HANDOFF_DIR)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# ---------------------------------------------------------------- constraints
# The timing view is written without the port driving cell, which the model
# would otherwise count into every arc; the chip's own drivers replace it.
set sdc_in  [open $::env(HANDOFF_SDC)]
set text    [read $sdc_in]
close $sdc_in
set view_sdc $out/view_${mode}_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [regsub -all -line {^set_driving_cell .*$} $text ""]
close $sdc_out

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/guanaco_sb_$corner.spef
if {$mode eq "func"} {
  write_spef $spef
}

# Timing sees the extracted wires only once they are read back.
read_spef $spef

# ---------------------------------------------------------------- views
write_timing_model -library_name guanaco_sb_${mode}_$corner $out/guanaco_sb_${mode}_$corner.lib

# The mode's constraints are written out resolved, so that they read
# without the sign-off helper that computes the mean clock arrivals.
if {$corner eq "typical"} {
  write_sdc -no_timestamp $out/guanaco_sb_$mode.sdc
}

if {$mode eq "func" && $corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/guanaco_sb.lef
  write_verilog $out/guanaco_sb.v
}
