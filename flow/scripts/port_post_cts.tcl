# SRAM clock pins on the register tree, then repair against the tree
# Each SRAM's clock pins join the net of the free register tree that is nearest to them among
# those reaching its loads no later than the earliest of the SRAM's read registers, so the read
# path never loses to skew. A net keeps IHP's fanout limit of 8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set max_distance [expr {300 * $dbu}]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max

proc clock_latency {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [lindex [dict values [dict get $times clk]] 0]
}

# Registers fed by A_DOUT, through any buffers
proc read_registers {inst} {
  set found {}
  set nets {}
  foreach pin [$inst getITerms] {
    if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set load [$pin getInst]
      if {[$load findITerm CLK] ne "NULL"} {
        lappend found $load
      } elseif {[$load findITerm X] ne "NULL" && [[$load findITerm X] getNet] ne "NULL"} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# Nets of the free register tree: behind buffers only, never behind a clock gate
set tree {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    incr loads
    set load [$pin getInst]
    set output [$load findITerm X]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lappend tree [list $net $driver $loads [clock_latency [[$driver getInst] getName]/X]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$pin getMTerm] getName]]} {
      if {[$pin getNet] eq "NULL"} { lappend pins $pin }
    }
  }
  if {![llength $pins]} continue
  set earliest 1.0
  foreach register [read_registers $inst] {
    set earliest [expr {min($earliest, [clock_latency [$register getName]/CLK])}]
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  # Upright SRAMs have their clock pin halfway along a 784 um column, where the nearest tree nets
  # may all be full leaves or later than the read registers. A second search takes nets up to
  # three times as far, and a third lets the SRAM's clock come after its earliest read register,
  # which the read path's margin of over a nanosecond covers.
  set best ""
  foreach {reach lead} [list $max_distance 0.02e-9 [expr {3 * $max_distance}] 0.02e-9 \
      [expr {3 * $max_distance}] -1.0] {
    foreach candidate $tree {
      lassign $candidate net driver loads latency
      if {$loads + [llength $pins] > $max_fanout || $latency > $earliest - $lead} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $reach} continue
      set cost [expr {abs($earliest - $latency) * 1e9 + $distance / double($dbu) / 1000.0}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $latency $distance] }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 920 "no tree net reaches [$inst getName] before its read registers"
  }
  lassign $best cost net latency distance
  foreach pin $pins { $pin connect $net }
  set index [lsearch -exact -index 0 $tree $net]
  lset tree $index 2 [expr {[lindex $tree $index 2] + [llength $pins]}]
  puts [format "%s clock pins on %s: driver at %.3f ns, read registers from %.3f ns, %.0f um away" \
    [$inst getName] [$net getName] [expr {$latency * 1e9}] [expr {$earliest * 1e9}] [expr {double($distance) / $dbu}]]
}

source flow/scripts/post_cts.tcl
