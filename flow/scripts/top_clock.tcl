# Top clock tree against the partitions, then repair against the tree
# The tree builder reads each partition's insertion delay from its timing view (the clock tree
# paths on clk) and delays the top's registers with chains of delay buffers, which are trimmed
# here to the partitions' mean. The flow SDC is then read again, so that the port budgets take
# their reference pins from the built tree.

# Scan port buffers without brackets
# The scan stitcher names each port buffer after its port (scan_out[24]_buffer), and the parasitics
# reader takes the brackets for a bus index, which left those nets unannotated at sign-off.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(\w+)\[(\d+)\]_buffer$} [$inst getName] -> port index]} {
    $inst rename ${port}_${index}_buffer
  }
}

# Local buffers for stray leaves
# The top's 138 ungated registers are spread along the whole band, and the tree builder gave one
# leaf sinks 1.8 mm apart (234 ps of clock slew at the typical corner). On leaves that drive only
# registers, those over 150 um from their leaf buffer are grouped by place and get a buffer of
# their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {150 * $dbu}]
set group_size [expr {100 * $dbu}]
set local 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![[[$iterm getInst] getMaster] isSequential]} { set leaf 0 }
  }
  if {!$leaf} continue
  set origin [$driver getBBox]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set box [$iterm getBBox]
    if {abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter]) > $reach} {
      lappend far [list [$box xCenter] [$box yCenter] $iterm]
    }
  }
  set far [lsort -integer -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] first_x first_y
    set members {}
    set rest {}
    foreach sink $far {
      lassign $sink x y iterm
      if {abs($x - $first_x) <= $group_size && abs($y - $first_y) <= $group_size} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $members {
      lassign $sink x y iterm
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set location [list [expr {double($sum_x) / [llength $members] / $dbu}] [expr {double($sum_y) / [llength $members] / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clock_local_$local -net_name clock_local_${local}_net
    incr local
  }
}
puts "Added $local local clock buffers"

# Repeaters on the partitions' clock feeds
# The tree builder hangs a partition's clk pin on a leaf up to 900 um away. That wire's delay is
# the same at every corner while the partition's own tree halves at the fast corner, so the top's
# registers came 0.3 ns early there and the AHB inputs missed hold. A buffer every 200 um at most
# keeps the feed's delay in cells, which scale like the partition's.
set spacing 200.0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "fra_port"} continue
  set name [$partition getName]
  set load [$partition findITerm clk]
  set driver ""
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set pin_box [$load getBBox]
  set pin_x [expr {double([$pin_box xCenter]) / $dbu}]
  set pin_y [expr {double([[$partition getBBox] yMin]) / $dbu - 10.0}]
  set driver_box [$driver getBBox]
  set driver_x [expr {double([$driver_box xCenter]) / $dbu}]
  set driver_y [expr {double([$driver_box yCenter]) / $dbu}]
  set length [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  set repeaters [expr {int($length / $spacing)}]
  set load_pin [get_pins $name/clk]
  for {set k $repeaters} {$k >= 1} {incr k -1} {
    set fraction [expr {double($k) / ($repeaters + 1)}]
    set x [expr {$driver_x + $fraction * ($pin_x - $driver_x)}]
    set y [expr {$driver_y + $fraction * ($pin_y - $driver_y)}]
    set buffer ${name}_clock_feed_$k
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load_pin -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_net
    set load_pin [get_pins $buffer/A]
  }
  puts [format "%s: clock feed of %.0f um, %d repeaters" $name $length $repeaters]
}
detailed_placement

# Balance against the partitions' views
# The latency of a partition's registers is taken midway between the earliest and latest clock
# tree paths of its view, and each partition's offset is the top's mean arrival less its clk pin
# arrival and that latency.
proc partition_offsets {corner} {
  set view [open $::env(PARTITION_VIEWS)/fra_port_$corner.lib]
  regexp {pin\("clk"\)(.*?)pin\(} [read $view] -> clock_pin
  close $view
  set tree_delays {}
  foreach {match value} [regexp -all -inline {values\("([0-9.]+)"\)} $clock_pin] { lappend tree_delays $value }
  set insertion [expr {([tcl::mathfunc::min {*}$tree_delays] + [tcl::mathfunc::max {*}$tree_delays]) / 2.0}]
  lassign [::clock_arrival::measure clk] name pins means
  set register_mean [expr {[dict get $means $corner] * 1e9}]
  set offsets {}
  foreach pin [get_pins u_port*/clk] {
    set vertex [lindex [$pin vertices] 0]
    set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e9}]
    set offset [expr {$register_mean - $arrival - $insertion}]
    puts [format "%s: pin %.3f ns, its registers %.3f ns, top registers %+.3f ns from them (%s)" \
      [get_full_name $pin] $arrival [expr {$arrival + $insertion}] $offset $corner]
    lappend offsets $offset
  }
  return $offsets
}

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trimmed delay chains
# The tree builder balances the top's registers to the latest register of the view (2.06 ns at
# the slow corner, 0.4 ns after the partition's mean), so the top's registers came 0.14 to 0.35 ns
# late and the AHB inputs, which pass straight to the partitions, missed setup by 0.7 ns. Each of
# its delay chains loses as many buffers (about 0.1 ns each at the slow corner) as the mean offset
# asks for, counted from the end nearest the registers.
set offsets [partition_offsets slow]
set surplus [expr {int(round(([tcl::mathop::+ {*}$offsets] / [llength $offsets]) / 0.1))}]
set trimmed {}
if {$surplus > 0} {
  set delay_buffers {}
  foreach inst [$block getInsts] {
    if {[string match *delaybuf_* [$inst getName]]} { lappend delay_buffers $inst }
  }
  foreach inst $delay_buffers {
    set chain_end 1
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[string match *delaybuf_* [[$load getInst] getName]] && [$load isInputSignal]} { set chain_end 0 }
    }
    if {!$chain_end} continue
    set current $inst
    for {set k 0} {$k < $surplus && $current ne ""} {incr k} {
      if {[$current getName] ni $trimmed} { lappend trimmed [$current getName] }
      set previous ""
      foreach iterm [[[$current findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *delaybuf_* [[$iterm getInst] getName]]} { set previous [$iterm getInst] }
      }
      set current $previous
    }
  }
}
if {[llength $trimmed]} {
  remove_buffers {*}$trimmed
  estimate_parasitics -placement
}
puts "Removed [llength $trimmed] delay buffers, [expr {max($surplus, 0)}] from the end of each chain"

set ::clock_tree_built 1
log_cmd source $::env(FLOW_SDC)
estimate_parasitics -placement
partition_offsets slow
partition_offsets fast

source flow/scripts/top_hold.tcl
repair_with_partition_inputs 0 repair_timing_helper
detailed_placement
check_placement -verbose
