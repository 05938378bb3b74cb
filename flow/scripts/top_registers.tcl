# Registers held at the arbiter's centre during global placement
# The arbiter's acknowledge registers take its deepest logic (compare, grant, merge) at their D
# inputs and drive the partitions' request inputs, which have more than 3 ns to spare (run 35).
# Global placement pulled them about 1,100 um toward their partitions, so the merge logic drove
# long wires into them and u_port0's request paths missed setup by 0.22 ns. The registers named by
# TOP_CENTRE_REGISTERS (patterns) stand at the median of the cells of TOP_CENTRE_MODULE from the
# placement without pins (3_1), in columns of eight rows, and are fixed while global placement
# runs; top_place.tcl frees them again for legalization. On run 35's netlist and views, placed
# slack on the ack registers went from 0.20-0.79 ns to 0.83-1.37 ns and the worst placed slack
# from 0.10 to 0.20 ns; holding the flash address registers there as well left the worst at
# 0.13 ns and the ack registers at 0.34-0.53 ns (run 37).
set block [ord::get_db_block]
set patterns $::env(TOP_CENTRE_REGISTERS)
set module $::env(TOP_CENTRE_MODULE)

set xs {}
set ys {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set held 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} { set held 1 }
  }
  if {$held} {
    lappend registers $inst
  } elseif {[string match $module/* $name] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $registers] == 0 || [llength $xs] == 0} {
  error "top_registers: no register matches $patterns or no cell of $module is placed"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set x [lindex $xs [expr {[llength $xs] / 2}]]
set y [lindex $ys [expr {[llength $ys] / 2}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch [expr {12 * [[[lindex [$block getRows] 0] getSite] getWidth] * 2}]

set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set column [expr {$index / 8}]
  set row [expr {$index % 8}]
  $inst setLocation [expr {$x + $column * $column_pitch}] [expr {$y + ($row - 4) * $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "top_registers: %d registers fixed at %.1f, %.1f um, the median of %s" \
  [llength $registers] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $module]
