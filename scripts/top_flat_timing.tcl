# Flat timing of the assembled block in one mode at one corner, from both levels' netlists and parasitics
# Run by make flat-timing from the repository's root, with sta. Every missing file stops the run.

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set output $env(FLAT_OUTPUT)/$mode.$corner
set partitions {u_port0 u_port1 u_port2 u_port3}

foreach name {FLAT_TOP_NETLIST FLAT_PORT_NETLIST FLAT_TOP_PARASITICS FLAT_PORT_PARASITICS FLAT_CELL_LIBRARIES} {
  if {![file exists $env($name)]} { error "$name: $env($name) does not exist" }
}

# Libraries of the corner, the same that both levels' sign-off reads
# The standard cells are the kit's revision 0.1.4 (FLAT_CELL_LIBRARIES, the kit's libs.ref), which
# the flow, the ECO rounds and both levels' sign-off read too. The SRAM views are the kit's.
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C one.
set sram_corner [string map {m40C m55C} $corner]
read_liberty $env(FLAT_CELL_LIBRARIES)/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Both levels, the partition as its own netlist
read_verilog $env(FLAT_PORT_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design creamery_fra
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition/*]] == 0} { error "$partition did not link to the partition's netlist" }
}

# Parasitics, the partition's on each instance
foreach file [list $env(FLAT_TOP_PARASITICS)/$corner.spef $env(FLAT_PORT_PARASITICS)/$corner.spef] {
  if {![file exists $file]} { error "$file does not exist" }
}
read_spef $env(FLAT_TOP_PARASITICS)/$corner.spef
foreach partition $partitions {
  read_spef -path $partition $env(FLAT_PORT_PARASITICS)/$corner.spef
}
report_parasitic_annotation -report_unannotated > $output.unannotated.txt

# The mode's constraints, with the tree built
# mbist_en reaches the partitions through a register at the top, so the partitions' own mode pin
# is held here as their own constraints hold it.
set ::clock_tree_built 1
source sdc/creamery_fra/$mode.sdc
switch $mode {
  func { set_case_analysis 0 [get_pins u_port*/mbist_en] }
  mbist { set_case_analysis 1 [get_pins u_port*/mbist_en] }
}

# Figures
set summary [open $output.summary w]
puts $summary [format "%s %s setup %.3f" $mode $corner [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "%s %s setup_tns %.3f" $mode $corner [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "%s %s hold %.3f" $mode $corner [expr {[sta::worst_slack_cmd min] * 1e9}]]

# SRAM paths, into the macros and out of them
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != 20} { error "found [llength $srams] SRAMs, expected 20" }
set sram_slack ""
foreach direction {-from -to} {
  foreach path [find_timing_paths $direction $srams -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$sram_slack eq "" || $slack < $sram_slack} { set sram_slack $slack }
  }
}
if {$sram_slack eq ""} { error "no timed path into or out of the SRAMs" }
puts $summary [format "%s %s sram_setup %.3f" $mode $corner $sram_slack]
close $summary

# Worst paths
report_checks -path_delay max -group_path_count 20 -format end > $output.paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $output.paths.txt
report_checks -path_delay max -fields {fanout cap slew} >> $output.paths.txt
report_checks -path_delay min -fields {fanout cap slew} >> $output.paths.txt
report_checks -path_delay max -from $srams >> $output.paths.txt
report_checks -path_delay max -to $srams >> $output.paths.txt

# Port budgets
# The top's side of each partition port, counted from that partition's own register mean as its
# SDC counts. An input's figure is its arrival at the first cells inside the partition. An
# output's figure is the output delay that the top's side amounts to: the period, less setup
# uncertainty and the required time at the partition's output driver, from the partition's mean.
# For hold the same with the earliest arrival, or the hold required time plus hold uncertainty.
source sdc/fra_port/budgets.sdc
set environment [read [open sdc/fra_port/environment.sdc]]
if {![regexp -- {-setup ([0-9.]+)} $environment -> setup_margin] ||
    ![regexp -- {-hold ([0-9.]+)} $environment -> hold_margin]} {
  error "no clock uncertainty found in the partition's environment.sdc"
}
set period [get_property [get_clocks $clock_name] period]
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set latencies [::clock_arrival::latencies $srams]
if {![dict exists $latencies $clock_name]} { error "no register latency found for $clock_name" }
foreach group [concat top $partitions] { set sum($group) 0.0; set count($group) 0 }
dict for {pin corners} [dict get $latencies $clock_name] {
  set group [expr {[regexp {^(u_port\d)/} [get_full_name $pin] -> name] ? $name : "top"}]
  set sum($group) [expr {$sum($group) + [lindex [dict values $corners] 0] * 1e9}]
  incr count($group)
}
set budgets [open $output.budgets w]
foreach group [concat top $partitions] {
  if {$count($group) == 0} { error "no register of $group on $clock_name" }
  set mean($group) [expr {$sum($group) / $count($group)}]
  puts $budgets [format "mean %s %s %.4f %d" $group $clock_name $mean($group) $count($group)]
}

proc arrival_range {pins} {
  set late -1e30
  set early 1e30
  foreach pin $pins {
    foreach edge {rise fall} {
      set max [get_property $pin arrival_max_$edge]
      set min [get_property $pin arrival_min_$edge]
      if {[string is double -strict $max] && abs($max) < 1e20} { set late [expr {max($late, $max)}] }
      if {[string is double -strict $min] && abs($min) < 1e20} { set early [expr {min($early, $min)}] }
    }
  }
  return [list $early $late]
}

proc required_range {pin} {
  set late 1e30
  set early -1e30
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[string is double -strict $slack] && abs($slack) < 1e20} { set late [expr {min($late, $arrival + $slack)}] }
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {[string is double -strict $slack] && abs($slack) < 1e20} { set early [expr {max($early, $arrival - $slack)}] }
  }
  return [list $early $late]
}

foreach partition $partitions {
  set early 1e30
  set late -1e30
  foreach pin [get_pins -quiet -of_objects [get_nets $partition/clk] -filter "is_hierarchical == 0 && direction == input"] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] ne $clock_name} continue
        set early [expr {min($early, $time * 1e9)}]
        set late [expr {max($late, $time * 1e9)}]
      }
    }
  }
  if {$late < -1e20} { error "no clock arrival at $partition/clk" }
  puts $budgets [format "clock_pin %s %.4f %.4f" $partition $early $late]
  foreach pin [get_pins $partition/*] {
    set port [get_property $pin name]
    set class ""
    foreach name [array names port_class] {
      foreach pattern $port_class($name) {
        if {[string match $pattern $port]} { set class $name }
      }
    }
    if {$class eq "" || $port eq "clk"} continue
    set inner [get_pins -quiet -of_objects [get_nets $partition/$port] -filter "is_hierarchical == 0"]
    if {[llength $inner] == 0} { error "$partition/$port: no cell pin found inside" }
    if {[string match *_in $class]} {
      lassign [arrival_range [get_pins -quiet $inner -filter "direction == input"]] early late
      set latest [expr {$late < -1e20 ? "untimed" : [format %.4f [expr {$late - $mean($partition)}]]}]
      set earliest [expr {$early > 1e20 ? "untimed" : [format %.4f [expr {$early - $mean($partition)}]]}]
    } else {
      set driver [get_pins -quiet $inner -filter "direction == output"]
      if {[llength $driver] != 1} { error "$partition/$port: [llength $driver] drivers inside" }
      lassign [required_range $driver] early late
      set latest [expr {$late > 1e20 ? "untimed" : [format %.4f [expr {$period - $setup_margin + $mean($partition) - $late}]]}]
      set earliest [expr {$early < -1e20 ? "untimed" : [format %.4f [expr {$mean($partition) + $hold_margin - $early}]]}]
    }
    puts $budgets "port $partition $class $port $latest $earliest"
  }
}
close $budgets
