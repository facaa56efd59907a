# ============================================================================
# hard_paths.tcl : the two hard paths with and without offsets
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HARD_PATHS_DB)
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set tag_clocks  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x28"] -filter "name == clk"]
set data_cells  [get_cells -hierarchical -filter "ref_name == $::env(DATA_MACRO_MASTER)"]
if {![llength $tag_clocks] || ![llength $data_cells]} {
  error "hard_paths: no tag macro or no $::env(DATA_MACRO_MASTER) macro"
}
set data_clocks [get_pins -of_objects $data_cells -filter "name == clk"]
set data_pins   [get_pins -of_objects $data_cells -filter "direction == input && name != clk"]
set issue_regs  [get_cells -hierarchical -filter "is_sequential == true && name =~ u_prefetch.u_issue.*"]
set issue_data  [get_pins -of_objects $issue_regs -filter "direction == input && is_clock == false"]
set issue_clock [get_pins -of_objects $issue_regs -filter "is_clock == true"]

proc hard_paths {label} {
  upvar tag_clocks tag_clocks data_pins data_pins issue_clock issue_clock issue_data issue_data
  puts "=== $label: cache hit at L1, tag macro to data macro"
  report_checks -path_delay max -from $tag_clocks -to $data_pins -format full_clock_expanded -digits 1
  puts "=== $label: stride issue loop"
  report_checks -path_delay max -from $issue_clock -to $issue_data -format full_clock_expanded -digits 1
  puts "=== $label: worst paths of the design"
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# ---------------------------------------------------------------- no offsets
hard_paths "no offsets"

# ---------------------------------------------------------------- planned offsets
# The first targets of the schedule applied as ideal latencies, in ps.
set_clock_latency -80 $tag_clocks
set_clock_latency  60 $data_clocks
hard_paths "planned offsets"
