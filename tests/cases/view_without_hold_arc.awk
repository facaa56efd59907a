# A func view in which host_inv_valid has lost its hold arc against core_clk
/^    pin\("host_inv_valid"\) \{/ { inside = 1 }
inside && /^    \}/ { inside = 0 }
inside && /^      timing\(\) \{/ { group = $0; collecting = 1; next }
collecting {
  group = group "\n" $0
  if ($0 ~ /^      \}/) {
    collecting = 0
    if (group !~ /timing_type : hold_rising;/) print group
  }
  next
}
{ print }
