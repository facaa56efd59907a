# ============================================================================
# eco_late_host_inputs.sdc : functional constraints with late host inputs
# ============================================================================

# The host inputs arrive ECO_LATE_PS after their 650 ps budget, so that
# the timing ECO's setup pass works on host input paths, which carry most
# of the hold buffers.
source [file join [file dirname [file normalize [info script]]] .. .. constraints func.sdc]

set_input_delay {*}$core_outside -max [expr {650 + $::env(ECO_LATE_PS)}] $host_inputs
