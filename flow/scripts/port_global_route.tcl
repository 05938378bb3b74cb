# Before global routing: capacities, clock wires and the inputs' antenna diodes
source flow/scripts/port_fastroute.tcl

# While any gcell overflows, the router drops one clock net's non-default rule per round of
# 30 iterations, and with about 500 clock nets it never finishes, so the tree's wider rules are
# taken off beforehand.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

source flow/scripts/port_antennas.tcl
