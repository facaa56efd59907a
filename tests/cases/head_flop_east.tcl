# Planted fault for the host request pair check: the head flop of
# host_req_data[0] moves to the east edge of the core, so that its output
# path crosses the die.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] ne {u_tag_alloc.u_request.host_req_data[0]$_DFFE_PP_}} continue
  $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] [lindex [$inst getLocation] 1]
  incr moved
}
if {$moved != 1} {
  error "head_flop_east: the head flop of host_req_data\[0\] was not found"
}
puts "head_flop_east: moved the head flop of host_req_data\[0\] to the east edge"
