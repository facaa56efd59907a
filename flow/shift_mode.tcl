# ============================================================================
# shift_mode.tcl : shift mode timed beside func for repair
# ============================================================================

# In shift mode scan_clk reaches every register through all three clock
# trees, whose insertion delays differ, so the paths between the trees and
# at the scan pins need hold repair that the func constraints never show.
# The shift constraints are therefore timed as a second mode in each corner.
# Naming the first mode clears its constraints, so func is read again.
set ::clock_tree_built 1
set_mode func
source $::env(FUNC_SDC)

# The scenes and their wire estimates come before the constraints, because
# the scan pins count from the mean arrival of scan_clk, which only a shift
# scene can time.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
estimate_parasitics -placement
read_sdc -mode shift $::env(SHIFT_SDC)

# Commands, and the constraints that the flow writes, return to func.
set_scene [lindex $::env(CORNERS) 0]
