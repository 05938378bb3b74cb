# Hold at the partitions' inputs
# A view's hold arc on a partition input holds the top to what the partition needs there, which
# at the minimum budget is often less than the top's hold margin more. The top's repair then
# delayed AHB inputs with sg13g2_dlygate4sd3_1 (0.60 ns at the slow corner) in runs 60 and 65,
# and the maximum budget of those inputs (3.75 ns) has no room for one: flat setup -0.345 ns. The
# top's side of every partition input is held to the minimum budget by make budget-check, so the
# repair at the top's margin leaves these pins out, and a second pass repairs them to
# TOP_INPUT_HOLD_MARGIN on the views alone.
proc repair_with_partition_inputs {args} {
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
  puts "Hold at [llength $inputs] partition inputs repaired to $::env(TOP_INPUT_HOLD_MARGIN) ns apart"
  set_false_path -hold -to $inputs
  {*}$args
  unset_path_exceptions -hold -to $inputs
  repair_timing -hold -hold_margin $::env(TOP_INPUT_HOLD_MARGIN) -verbose
}
