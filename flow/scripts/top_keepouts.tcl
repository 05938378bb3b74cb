# Keep-outs around the partitions
# The channels between partitions carry only wires, and a halo keeps cells clear of each
# partition's south edge, where the fill bus and request pins enter.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(5.0 * $dbu)}]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fra_port"} { lappend boxes [$inst getBBox] }
}
set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]

foreach box $boxes {
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [$box yMax]
}
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]
}
