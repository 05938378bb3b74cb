# Repair against the routed wires
# The repairs at global routing are skipped, so the SRAM inputs' long nets leave detailed routing
# with slews of up to 2.8 ns and the write data misses setup. The repairs run here on the global
# routes' parasitics, and the partition is routed again from the updated guides.
set block [ord::get_db_block]
global_route -start_incremental

# Tie cells beside the SRAM pins they hold
# The floorplan ties SRAM inputs before the SRAMs are placed, and the placer then left some tie
# cells far from their pin: one tie cell drove its pin through hundreds of microns of wire, with
# slews up to 2.8 ns. Each tie cell that drives an SRAM pin moves to that pin, just outside the
# pin keep-out, and the legalizer finds it a site.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_halo [expr {round($::env(PORT_PIN_HALO) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set output [lindex [$inst getITerms] [lsearch -exact [lmap pin [$inst getITerms] {$pin isOutputSignal}] 1]]
  if {[$output getNet] eq "NULL"} continue
  foreach load [[$output getNet] getITerms] {
    set sram [$load getInst]
    if {![[$sram getMaster] isBlock]} continue
    lassign [$load getAvgXY] found x y
    set box [$sram getBBox]
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
      set x [expr {[$box xMax] + $pin_halo + $site_width}]
    } else {
      set x [expr {[$box xMin] - $pin_halo - [[$inst getMaster] getWidth] - $site_width}]
    }
    $inst setLocation $x $y
    incr moved
    break
  }
}
puts "Moved $moved tie cells beside their SRAM pins"

# The repair keeps half the slew limit in hand, as the top's does.
estimate_parasitics -global_routing
repair_design -slew_margin 50 -cap_margin 30 -verbose
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
check_placement -verbose

# The router cannot start from this design's own wires: some of its pin jogs read back as
# diagonal segments (DRT-1010). Every signal wire is taken out, and the router routes the
# whole partition again from the updated guides.
global_route -end_incremental -allow_congestion -congestion_iterations 2
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr removed
}
puts "Routing $removed nets again after the repairs"
detailed_route {*}$::all_args
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}
