# Floorplan and scan targets on a placed database of either level
# Run through the flow (make check-floorplan) with CHECK_ODB, CHECK_LEVEL (partition or top) and
# the level's flow settings in the environment. Any miss fails the run.

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(CHECK_LEVEL)
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set die [$block getDieArea]
set core [$block getCoreArea]

# Pin sides
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc expect_side {patterns wanted} {
  set wrong {}
  set found 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr found
        if {[side $bterm] ne $wanted} { lappend wrong "[$bterm getName] ([side $bterm])" }
        break
      }
    }
  }
  check [expr {$found > 0 && [llength $wrong] == 0}] \
    "$found pins $patterns on the $wanted edge[expr {[llength $wrong] ? ": not [lrange $wrong 0 4]" : ""}]"
}

# Routing layers
proc layer_number {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}
set top_signal [expr {$level eq "partition" ? "Metal5" : "TopMetal1"}]
set supply_layer [expr {$level eq "partition" ? "TopMetal1" : "TopMetal2"}]
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal}] \
  "signals route up to $::env(MAX_ROUTING_LAYER), target $top_signal"
set high {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer eq $supply_layer} { incr supply_pins }
      } elseif {[layer_number $layer] > [layer_number $top_signal]} {
        lappend high [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high] == 0}] "no signal pin above $top_signal[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"
check [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $supply_layer"

# Macros and keep-outs
proc covered {x1 y1 x2 y2 soft} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] != $soft} continue
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} { return 1 }
  }
  return 0
}

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  set box [$inst getBBox]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box xMin] >= [$core xMin] &&
    [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "[$inst getName] fixed inside the core"
  check [covered [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0] "[$inst getName] has a placement keep-out"
}
set macros [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $macros]

if {$level eq "partition"} {
  # SRAM columns, west to east: way 0 R90, way 1 MXR90, way 2 R90, way 3 MXR90, tag R90
  set roles {u_way0 R90 u_way1 MXR90 u_way2 R90 u_way3 MXR90 u_tag R90}
  set columns [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  check [expr {[llength $columns] == 5}] "[llength $columns] SRAMs, target 5"
  foreach inst $columns {role orientation} $roles {
    if {$inst eq ""} break
    check [expr {[string match $role/* [$inst getName]] && [$inst getOrient] eq $orientation}] \
      "[$inst getName] [$inst getOrient] in the place of $role $orientation"
    check [expr {[[$inst getBBox] yMin] == [[[lindex $columns 0] getBBox] yMin]}] \
      "[$inst getName] in the row of columns"
  }
  if {[llength $columns] == 5} {
    lassign $columns way0 way1 way2 way3 tag
    set pair [expr {$::env(PORT_PAIR_CHANNEL) - 0.5}]
    set channels [list \
      west [um [expr {[[$way0 getBBox] xMin] - [$core xMin]}]] [expr {$::env(PORT_WEST_CHANNEL) - 0.5}] \
      A [um [expr {[[$way1 getBBox] xMin] - [[$way0 getBBox] xMax]}]] $pair \
      B [um [expr {[[$way3 getBBox] xMin] - [[$way2 getBBox] xMax]}]] $pair \
      east [um [expr {[$core xMax] - [[$tag getBBox] xMax]}]] $pair]
    foreach {name width least} $channels {
      check [expr {$width >= $least}] [format "channel %s %.2f um wide, at least %.1f" $name $width $least]
    }
  }

  # Utilization from the synthesized netlist beside the placed database
  set synth [odb::dbDatabase_create]
  odb::read_db $synth [file join [file dirname $::env(CHECK_ODB)] 1_synth.odb]
  set cell_area 0.0
  foreach inst [[[$synth getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area * $::env(PORT_CELL_GROWTH) + $macro_area) / $core_area}]
  # At least 56%, and at most a point more
  check [expr {$utilization >= 56.0 && $utilization <= 57.0}] \
    [format "utilization %.2f%% of the SRAMs and the synthesized cells grown by %s, target 56.0%% to 57.0%%" \
      $utilization $::env(PORT_CELL_GROWTH)]

  expect_side {ahb_*} north
  expect_side {fill_* req_* ctl_* clk rst_n} south
  expect_side {mbist_* scan_* test_mode} west
  set chains_wanted 6
} else {
  # Partitions along the north edge, in R0, at most 25 um apart
  check [expr {[llength $macros] == 4}] "[llength $macros] partitions, target 4"
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set north [[lindex $macros 0] getBBox]
  foreach inst $by_x {
    check [expr {[$inst getOrient] eq "R0" && [[$inst getBBox] yMax] == [$north yMax] &&
      [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] < 40}] "[$inst getName] in R0 along the north edge"
  }
  foreach left [lrange $by_x 0 end-1] right [lrange $by_x 1 end] {
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    check [expr {$gap >= 0 && $gap <= 25}] [format "%s to %s %.2f um apart, at most 25" [$left getName] [$right getName] $gap]
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  check [expr {$ratio >= 1.9 && $ratio <= 2.1}] [format "outline %.2f x %.2f um, %.2f:1, target 2:1" \
    [um [$die dx]] [um [$die dy]] $ratio]

  # Each AHB pin above its own partition
  set stray {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^ahb(\d)_} [$bterm getName] -> index]} continue
    set box [[$block findInst u_port$index] getBBox]
    set x [[$bterm getBBox] xCenter]
    if {$x < [$box xMin] || $x > [$box xMax]} { lappend stray [$bterm getName] }
  }
  check [expr {[llength $stray] == 0}] "AHB pins above their partitions[expr {[llength $stray] ? ": not [lrange $stray 0 4]" : ""}]"
  expect_side {ahb*} north
  expect_side {flash_* clk rst_n} south
  expect_side {link_*} east
  expect_side {mbist_* scan_* test_mode} west
  set chains_wanted 4
}

# Scan chains, traced from each scan_in through buffers
proc loads_through_buffers {net} {
  set scan_outputs $::env(SCAN_OUT_PORTS)
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $scan_outputs} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop [$iterm getInst]]
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr flops }
}
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
set chains 0
set stitched 0
foreach name $::env(SCAN_IN_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "$name drives a chain"
    continue
  }
  set length 0
  set net [$bterm getNet]
  set end ""
  set last ""
  while {1} {
    set next [loads_through_buffers $net]
    if {[llength $next] != 1} break
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} { set end [$object getName]; break }
    incr length
    set last $object
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} break
  }
  incr chains
  incr stitched $length
  check [expr {$end ne "" && $length > 0 && $length <= 450}] "chain $name to $end: $length flops, at most 450"
  set synchronizer 0
  foreach pattern $not_last {
    if {$last ne "" && [string match $pattern [$last getName]]} { set synchronizer 1 }
  }
  check [expr {!$synchronizer}] "chain $name ends on no synchronizer's first stage"
}
check [expr {$chains == $chains_wanted}] "$chains chains, target $chains_wanted"
check [expr {$stitched == $flops}] "$stitched of $flops scan flops on the chains"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
