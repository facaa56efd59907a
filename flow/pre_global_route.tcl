# ============================================================================
# pre_global_route.tcl : shift mode and clock layers before global routing
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir shift_mode.tcl]

# The global router takes a net into a clock gate for a leaf net and routes
# it on the signal layers, so the clock tree nets get their layers by name.
source [file join $flow_dir .. tools clock_layers.tcl]
