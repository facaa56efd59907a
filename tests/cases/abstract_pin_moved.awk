# An abstract in which host_rsp_valid sits one M4 track (0.048 um) north
$1 == "PIN" && $2 == "host_rsp_valid" { inside = 1 }
inside && $1 == "RECT" {
  printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + 0.048, $4, $5 + 0.048
  moved++
  next
}
$1 == "END" && $2 == "host_rsp_valid" { inside = 0 }
{ print }

# Stop unless exactly one shape moved, so that an unchanged copy is never
# taken for the planted fault.
END { if (moved != 1) { print "abstract_pin_moved.awk: " (moved + 0) " shapes of host_rsp_valid moved, not one" > "/dev/stderr"; exit 1 } }
