# A fast func view in which every bit of one emulator input needs more hold
# against emu_clk, as when its port registers' clock comes that much later.
# Variables: bus, the input's name without a bit index; late, the hold that
# each of its hold arcs gains, in ps.
function raised(line,    head, body, tail, values, count, i) {
  if (line !~ /^ *(values\()?"/) return line
  head = substr(line, 1, index(line, "\""))
  body = substr(line, length(head) + 1)
  tail = substr(body, index(body, "\""))
  body = substr(body, 1, index(body, "\"") - 1)
  count = split(body, values, ",")
  body = ""
  for (i = 1; i <= count; i++) body = body (i > 1 ? "," : "") sprintf("%.2f", values[i] + late)
  return head body tail
}

BEGIN {
  if (bus == "" || late + 0 <= 0) { print "view_emu_hold_late.awk: give bus and a positive late" > "/dev/stderr"; failed = 1; exit 1 }
  pin_line = "^    pin\\(\"" bus "(\\[[0-9]+\\])?\"\\) \\{"
}
$0 ~ pin_line { inside = 1 }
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

# Stop unless some arc was raised.
END {
  if (failed) exit 1
  if (raised_arcs == 0) { print "view_emu_hold_late.awk: no hold arc of " bus " raised" > "/dev/stderr"; exit 1 }
  print "view_emu_hold_late.awk: " raised_arcs " hold arcs of " bus " raised by " late " ps" > "/dev/stderr"
}
