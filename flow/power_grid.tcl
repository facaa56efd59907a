# ============================================================================
# power_grid.tcl : supply grid of guanaco_sb, rails to M9 pins
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- standard cell grid
# M1 and M2 follow the rows, and M5 and M6 form the lower mesh. M7 straps
# carry it up to M8 and M9, which feed from the block pins on M9. Signals
# end at M7, so M8 and M9 serve the grid alone and stand at the M7 pitch:
# current then runs at most 5.4 um along an M7 strap to reach M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays stand closer than the V6 and V8 spacing rules
# allow, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grids
# The SRAM supply pins run east and west on M4 and meet the M5 straps above
# them. The tag and restart macros draw about 5 mA each from a few square
# microns, which the drop analysis takes in at the middle of each pin. A
# strap pair astride that point and more at 1.08 um keep the current off
# the thin M4 pins, and the wider straps take two V4 cuts a crossing.
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells {fakeram7_64x28 fakeram_32x46} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid small_macros -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.46
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $::env(DATA_MACRO_MASTER) fakeram7_64x256] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
