# Hold at the partitions' inputs
# A view's hold arc on a partition input holds the top to what the partition needs there, which
# at the minimum budget is often less than the top's hold margin more. The top's repair then
# delayed AHB inputs with sg13g2_dlygate4sd3_1 (0.60 ns at the slow corner) in runs 60 and 65,
# and the maximum budget of those inputs (3.75 ns) has no room for one: flat setup -0.345 ns. The
# top's side of every partition input is held to the minimum budget by make budget-check, so the
# repair at the top's margin leaves these pins out. The ECO rounds, which read sign-off's
# parasitics, then repair them to TOP_INPUT_HOLD_MARGIN on the views alone (second_pass).
# In run 67 that second pass also ran after the tree and after global routing, where the estimates
# put three AHB pins of u_port0 under 0, and it delayed them by 0.60 ns; sign-off read 0.079 ns
# of hold there.
proc repair_with_partition_inputs {second_pass args} {
  set inputs {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fra_port" *]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  if {![llength $inputs]} {
    {*}$args
    return
  }
  set_false_path -hold -to $inputs
  {*}$args
  unset_path_exceptions -hold -to $inputs
  if {!$second_pass} {
    puts "Hold at [llength $inputs] partition inputs left to the ECO rounds"
    return
  }

  # A delay cell takes 0.6 ns at the slow corner for a few picoseconds of hold at the fast one, so
  # this pass inserts plain buffers.
  puts "Hold at [llength $inputs] partition inputs repaired to $::env(TOP_INPUT_HOLD_MARGIN) ns apart"
  set delay_cells [get_lib_cells */sg13g2_dlygate*]
  set_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(TOP_INPUT_HOLD_MARGIN) -verbose
  unset_dont_use $delay_cells
}
