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
set_io_pin_constraint -region left:* -pin_names [ports scan_* mbist_* test_mode]
