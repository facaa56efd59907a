# ============================================================================
# placed.tcl : checks and reports after global placement
# ============================================================================

set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------- host port registers
source [file join [file dirname [info script]] port_registers.tcl]

# ---------------------------------------------------------------- kept nets
# The nets that a metal-only ECO taps keep their names to the end. Global
# placement has buffered them by now, and timing repair after the clock tree
# would otherwise rebuild their drivers' cones under new net names.
set kept_file [open [file join [file dirname [info script]] kept_nets.txt]]
foreach line [split [read $kept_file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set name [lindex $line 0]
  set net  [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "placement: kept net $name is missing"
  }
  $net setDoNotTouch 1
  puts "placement: kept net $name, [$net getITermCount] pins"
}
close $kept_file

# ---------------------------------------------------------------- constraints
# The constraints are read again to see that they read without a warning,
# such as a name that matches nothing.
with_output_to_variable messages {read_sdc $::env(FUNC_SDC)}
if {[string match *WARNING* $messages]} {
  puts $messages
  error "placement: the constraints read with warnings"
}

# Every data pin and output must be timed in the functional mode.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[regexp {[0-9]+ unconstrained} $unconstrained]} {
  puts $unconstrained
  error "placement: unconstrained endpoints"
}

# ---------------------------------------------------------------- supplies
# Cells are not yet on their rows, so the grid is checked on its own and
# every supply pin by its connection.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/3_3_grid_$net.rpt
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "placement: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "placement: $unconnected supply pins unconnected"
}

# ---------------------------------------------------------------- timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_3_place_gp_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_3_place_gp_paths.rpt

# ---------------------------------------------------------------- views
write_def     $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
