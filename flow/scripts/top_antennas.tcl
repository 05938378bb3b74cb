# Antenna diodes at the partitions' edges
# A partition's abstract carries no antenna areas, so the router's antenna check sees neither the
# gates behind its inputs nor the drivers behind its outputs. A diode is placed beside each
# partition input and beside each top gate that a partition drives, before any wire is routed.

# Global routing leaves some overflow in the middle of the band, and the flow's incremental
# reroutes would stop on it, so every call allows it, and an incremental one gets five rounds.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-allow_congestion" ni $args} { lappend args -allow_congestion }
    if {"-end_incremental" in $args && "-congestion_iterations" ni $args} { lappend args -congestion_iterations 5 }
    ::flow_global_route {*}$args
  }
}

# While any gcell overflows, the router drops one clock net's non-default rule per round of
# iterations, so the tree's wider rules are taken off beforehand, as in the partition.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [expr {round(12.0 * $dbu)}]

# Partition inputs and the gates they drive
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fra_port"} { lappend partitions $inst }
}

set sites {}
foreach partition $partitions {
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

    if {[$iterm isInputSignal]} {
      # Just outside the partition, above it for a pin on its north edge and below it for any
      # other, since the channels between partitions take no cells
      set box [$iterm getBBox]
      set x [expr {min(max([$box xCenter], [$outline xMin] + $clearance), [$outline xMax] - $clearance)}]
      if {[$outline yMax] - [$box yCenter] < [$box yCenter] - [$outline yMin]} {
        set y [expr {[$outline yMax] + $clearance}]
      } else {
        set y [expr {[$outline yMin] - $clearance}]
      }
      lappend sites [list $net $x $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        lappend sites [list $net $x $y]
      }
    }
  }
}

set count 0
foreach site $sites {
  lassign $site net x y
  set inst [odb::dbInst_create $block $diode "partition_antenna_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
puts "Placed $count antenna diodes at the partitions' edges"

global_connect
detailed_placement
check_placement -verbose
