# The read mux bit loses its own net, as when synthesis merges it into the
# AND gate of the read strobe.
s/\\u_regs\.read_value\[3\] /_kept_net_merged_ /g
