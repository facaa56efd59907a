# The host inputs arrive 150 ps later than the host budget allows
s/^\(set_input_delay  {\*}\$core_outside -max\) 650 \$host_inputs$/\1 800 $host_inputs/
