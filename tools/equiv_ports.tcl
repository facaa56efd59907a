# ============================================================================
# equiv_ports.tcl : turn top output ports of a netlist into wires
# ============================================================================

# eqcheck compares every output, so ports that the reference lacks are made
# internal in a copy of the netlist. Reads standard input, writes standard
# output; the arguments name the ports.
set text [read stdin]
set header_end [string first ");" $text]
set header     [string range $text 0 $header_end]
set body       [string range $text [expr {$header_end + 1}] end]

foreach port $argv {
  if {![regsub -- ",\\s*$port\\M" $header "" header]} {
    puts stderr "equiv_ports: port $port is not in the module header"
    exit 1
  }
  if {![regsub -- "output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port;" $body "wire\\1 $port;" body]} {
    puts stderr "equiv_ports: no output declaration of $port"
    exit 1
  }
}

puts -nonewline "$header$body"
