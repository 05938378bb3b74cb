# Antenna diodes at the partition's inputs
# The partition's abstract carries no antenna values, so the top's router and checks cannot see
# the gates behind its input pins. A diode beside each input's first gates protects them from
# whatever wire the top brings to the pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set gate [$pin getInst]
    set inst [odb::dbInst_create $block $diode "antenna_input_[incr count]"]
    [$inst findITerm A] connect $net
    lassign [$gate getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
puts "Placed $count antenna diodes beside the first gates of the inputs"

global_connect
detailed_placement
check_placement
