# A fast func view in which every emu_req_data bit needs 10 ps more hold
# against emu_clk, as when its port registers' clock comes 10 ps later
function raised(line,    head, body, tail, values, count, i) {
  if (line !~ /^ *(values\()?"/) return line
  head = substr(line, 1, index(line, "\""))
  body = substr(line, length(head) + 1)
  tail = substr(body, index(body, "\""))
  body = substr(body, 1, index(body, "\"") - 1)
  count = split(body, values, ",")
  body = ""
  for (i = 1; i <= count; i++) body = body (i > 1 ? "," : "") sprintf("%.2f", values[i] + 10)
  return head body tail
}

/^    pin\("emu_req_data\[[0-9]+\]"\) \{/ { inside = 1 }
inside && /^    \}/ { inside = 0 }
inside && /^      timing\(\) \{/ { count = 0; hold = 0; collecting = 1 }
collecting {
  lines[++count] = $0
  if ($0 ~ /timing_type : hold_rising;/) hold = 1
  if ($0 ~ /^      \}/) {
    collecting = 0
    for (i = 1; i <= count; i++) print (hold ? raised(lines[i]) : lines[i])
    raised_arcs += hold
  }
  next
}
{ print }

# Stop unless every bit's arc was raised.
END { if (raised_arcs != 128) { print "view_emu_hold_late.awk: " (raised_arcs + 0) " hold arcs of emu_req_data raised, not 128" > "/dev/stderr"; exit 1 } }
