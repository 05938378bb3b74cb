# Before global routing: capacities, clock wires and the inputs' antenna diodes
set ::global_route_top TopMetal1
source flow/scripts/port_fastroute.tcl

# While any gcell overflows, the router drops one clock net's non-default rule per round of
# 30 iterations, and with about 500 clock nets it never finishes, so the tree's wider rules are
# taken off beforehand.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# The flow's incremental reroutes would stop on the overflow that its first route allows, so
# every call allows it.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-allow_congestion" ni $args} { lappend args -allow_congestion }
    ::flow_global_route {*}$args
  }
}

source flow/scripts/port_antennas.tcl
