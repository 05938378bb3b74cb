# Partition pins by edge
# AHB faces the master's bus on the north edge, the top's fill bus, requests and control come
# from the south, and test and MBIST pins sit on the west edge with the top's test pins.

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

set_io_pin_constraint -region top:* -pin_names [ports ahb_*]
set_io_pin_constraint -region bottom:* -pin_names [ports fill_* req_* ctl_*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 40}] [expr {$middle + 40}]] \
  -pin_names [ports clk rst_n]
set_io_pin_constraint -region left:* -pin_names [ports mbist_* scan_* test_mode]
