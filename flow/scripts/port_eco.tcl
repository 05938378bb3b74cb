# ECO on the finished partition against sign-off's extracted parasitics
# The flow's estimates and sign-off's extraction still differ on the long nets over the SRAM
# columns and on the tree's upper nets, so the last slew, setup and hold misses are repaired
# here with the slow and fast corners' parasitics from sign-off's own extraction. Only nets
# whose pins changed or moved lose their wires, and the router routes just those.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
log_cmd source $::env(FLOW_SDC)

# Sign-off's extraction writes '|' between hierarchy levels.
sta::set_path_divider |
foreach corner {slow fast} {
  set spef [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
  log_cmd read_spef -corner $corner $spef
}
sta::set_path_divider /
puts "Before the ECO, on sign-off's parasitics:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators -digits 3 > $::env(REPORTS_DIR)/eco_slew_before.rpt

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental

# Repairs named in ECO_REPAIRS, in this order. A first round with all three (on run 28) cleared
# hold but rerouted the resized drivers' long nets around the columns, and setup fell from
# -1.29 to -2.23 ns, so the stage repairs hold alone unless told otherwise. Hold buffers stand
# at their endpoints, and only short nets change.
if {"design" in $::env(ECO_REPAIRS)} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
if {"hold" in $::env(ECO_REPAIRS)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
# Setup is repaired by sizing and pin swaps alone: rebuffering reads the incremental global
# routes, which stopped it on a net with a route to one pin of two (RSZ-0074).
if {"setup" in $::env(ECO_REPAIRS)} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "sizeup,swap" -verbose
}

# A new hold buffer on an input's net is a new first gate of that input, far from the diode that
# the flow put beside the old one, and 15 such nets broke the antenna rule. Each gets a diode
# of its own, as the inputs' first gates do (port_antennas.tcl).
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} continue
  foreach pin [$net getITerms] {
    set gate [$pin getInst]
    if {![$pin isInputSignal] || [dict exists $masters [$gate getName]]} continue
    if {![string match hold* [$gate getName]]} continue
    set inst [odb::dbInst_create $block $diode "antenna_$::env(FLOW_VARIANT)_[incr diodes]"]
    [$inst findITerm A] connect $net
    lassign [$gate getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
puts "Placed $diodes antenna diodes beside hold buffers on inputs"
global_connect

# Only new and resized cells move: the rest are locked while the legalizer runs, so that few
# nets besides the repaired ones lose their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    # A resized read register, fixed beside its SRAM pin, must be free to move as well.
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of changed nets
set after [net_pins]
set rerouted 0
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "Routing $rerouted changed nets again"

global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# A round of antenna repair here left the guides too crowded for the router (DRT-0352), so the
# ECO only checks; sign-off's antenna check judges the result.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
