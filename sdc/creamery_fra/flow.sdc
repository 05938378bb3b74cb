# creamery_fra for the flow
# The test pins are left free, so shift and MBIST paths are timed, and repaired for hold, at the
# functional clock. scan_clk gets no clock here, so the tree is built from clk through the mux.

create_clock -name clk -period 7.30 [get_ports clk]
set clock_name clk

# The library allows 2.5 ns of slew, at which one small gate drives a wire across the block. A
# tighter limit makes the flow put repeaters on such wires before timing repair.
set_max_transition 0.80 [current_design]

source sdc/creamery_fra/environment.sdc
source sdc/creamery_fra/ahb.sdc

# Up to run 40 the flow took 0.2 ns off the AHB inputs' earliest arrival here, for a hold miss of
# 0.111 ns that sign-off found at fast in run 24, before the top's registers were balanced to the
# partitions' mean. In run 40 the ECO put delay cells in front of seven AHB pins for it, which cost
# flat setup 0.26 ns each on those inputs (ahb0_htrans[0] into u_port0's data_successor[12]),
# while sign-off read hold at u_port0/ahb_htrans[0] 0.234 ns with its delay cell (0.085 ns of it).
# The inputs are now repaired against the views alone (flow/scripts/top_hold.tcl).
# In shift the same inputs read hold 0.038 ns worse than in func at fast (run 67: -0.014 ns at
# u_port3/ahb_haddr[9], 0.024 ns in func), since the input delay's reference register shares the
# clock path from scan_clk's west pin to the clock mux without pessimism removal. The flow times
# them 0.05 ns earlier.
set_input_delay {*}$outside -min -0.05 $ahb_inputs
source sdc/creamery_fra/flash.sdc
source sdc/creamery_fra/link.sdc
source sdc/creamery_fra/test.sdc

# In shift, sign-off found scan_in[27] 7 ps short of hold at fast into the flash port's input
# register (run 31), and link_data[5] 4 ps short into the link register (run 35), which the flow
# had met at the functional clock. These inputs are repaired with 0.1 ns in hand.
set_input_delay {*}$outside -min -0.1 [get_ports scan_in*]
set_input_delay {*}$outside -min -0.1 $link_inputs
source sdc/creamery_fra/reset.sdc

# Partition inputs from the top's registers
# The views' check arcs hold the top only to what each partition's own logic needs, which can be
# more than the input's budget, so a repair may leave a slow buffer on a fill, acknowledge, control
# or reset net that the views accept and the budget check and flat timing do not. Each of these
# inputs is therefore bounded at its class's maximum budget less 0.4 ns from the launching
# register's clock pin, which allows for a launching register clocked up to 0.4 ns after the
# partitions' registers. A path delay to a pin with a check arc loses the arc's setup time, which
# is added back here. The AHB and test inputs come from the block's own ports, whose input delays
# the budgets were made from.
source sdc/fra_port/budgets.sdc
foreach partition [get_cells -filter "ref_name == fra_port" *] {
  set clock_pin [get_pins [get_full_name $partition]/clk]
  foreach class {fill_in ack_in control_in reset_in} {
    foreach pattern $port_class($class) {
      foreach pin [get_pins -quiet [get_full_name $partition]/$pattern -filter "direction == input"] {
        set arc_setup 0.0
        foreach edge [get_timing_edges -from $clock_pin -to $pin] {
          if {[string match "* setup" [get_property $edge full_name]]} {
            set arc_setup [expr {max($arc_setup, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
          }
        }
        set_max_delay [expr {[lindex $port_budget($class) 1] - 0.4 + $arc_setup}] -ignore_clock_latency -to $pin
      }
    }
  }
}

# scan_en and test_mode change only while the clocks are stopped, before shift, capture or MBIST
# starts, so their own paths need no setup at the functional clock. Their hold checks stay.
set_false_path -setup -from [get_ports {scan_en test_mode}]
