# Top pins by edge
# Each AHB pin stands on the north edge straight above its partition's pin. Flash pins, clk and
# rst_n take the middle of the south edge, the link the east edge, and test and MBIST pins the
# west edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

# AHB over the partitions
foreach name [ports ahb*] {
  regexp {^ahb(\d)_(.*)$} $name -> index pin
  set inst [$block findInst u_port$index]
  set iterm [$inst findITerm ahb_$pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr {double([$die yMax]) / $dbu}]] \
    -pin_size {0.20 0.80} -force_to_die_boundary
}

set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 300}] [expr {$middle + 300}]] \
  -pin_names [ports flash_* clk rst_n]
set_io_pin_constraint -region right:* -pin_names [ports link_*]

# Test pins by height
# Nothing runs east and west over the partitions, so a west pin level with a partition's west
# pins overflowed the narrow margin beside u_port0. The partitions' scan inputs sit at their north
# corners and take the west edge beside the strip above them, and every other test pin takes the
# west edge of the band, where its wires arrive through the channels.
set partition_bottom [expr {double([$die yMax]) / $dbu}]
set partition_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fra_port"} continue
  set partition_bottom [expr {min($partition_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  set partition_top [expr {max($partition_top, double([[$inst getBBox] yMax]) / $dbu)}]
}
set north_scan_inputs {}
foreach name [ports scan_in*] {
  if {$name ni $::env(SCAN_IN_PORTS)} { lappend north_scan_inputs $name }
}
set band_test_pins {}
foreach name [ports scan_* mbist_* test_mode] {
  if {$name ni $north_scan_inputs} { lappend band_test_pins $name }
}
set_io_pin_constraint -region [format "left:%.2f-%.2f" $partition_top [expr {double([$die yMax]) / $dbu}]] \
  -pin_names $north_scan_inputs
set_io_pin_constraint -region [format "left:%.2f-%.2f" 10.0 [expr {$partition_bottom - 10.0}]] \
  -pin_names $band_test_pins
