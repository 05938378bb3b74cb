# Keep-outs around the SRAM strips
# A halo keeps cells off each SRAM edge, wider on its pin edge for pin access, and the gaps
# between stacked SRAMs take no cells. The side channels beside the strips carry every
# north-south wire on Metal2 and Metal4, so the global placer keeps out of them (a soft
# blockage), while buffers may still be legalized there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]
set pin_halo [expr {round(4.0 * $dbu)}]
set stack_gap [expr {round(10.0 * $dbu)}]

proc blockage {x1 y1 x2 y2 {soft 0}} {
  set box [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  if {$soft} { $box setSoft }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
  set box [$inst getBBox]
  set below [expr {[$inst getOrient] eq "R0" ? $pin_halo : $halo}]
  set above [expr {[$inst getOrient] eq "MX" ? $pin_halo : $halo}]
  blockage [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $above}]
  blockage [$core xMin] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax] 1
  blockage [expr {[$box xMax] + $halo}] [$box yMin] [$core xMax] [$box yMax] 1

  foreach other $macros {
    set upper [$other getBBox]
    set gap [expr {[$upper yMin] - [$box yMax]}]
    if {$gap > 0 && $gap <= $stack_gap} {
      blockage [$box xMin] [$box yMax] [$box xMax] [$upper yMin]
      blockage [$core xMin] [$box yMax] [expr {[$box xMin] - $halo}] [$upper yMin] 1
      blockage [expr {[$box xMax] + $halo}] [$box yMax] [$core xMax] [$upper yMin] 1
    }
  }
}

# Read registers along their SRAM's pin edge
# Left to the placer, the read registers of ways 0 and 1 went to band M2 and pulled their
# A_DOUT wires and the way select across the strips, whose side channels then overflowed. Each
# read register is placed and fixed in one of the two rows beside its SRAM's pins, under the
# A_DOUT pin that it reads, so that neighbouring bits take alternate rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set first [expr {[$core yMin] + ([$box yMin] - $pin_halo - [$core yMin]) / $row_height * $row_height - $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first [expr {[$core yMin] + ([$box yMax] + $pin_halo - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
    set step $row_height
  }
  set placed 0
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> bit
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      if {[$register findITerm CLK] eq "NULL"} continue
      lassign [$pin getAvgXY] found x y
      set width [[$register getMaster] getWidth]
      set x [expr {[$core xMin] + (($x - $width / 2) - [$core xMin]) / $site_width * $site_width}]
      set y [expr {$first + ($bit % 2) * $step}]
      $register setOrient [expr {($y - [$core yMin]) / $row_height % 2 ? "MX" : "R0"}]
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      incr placed
    }
  }
  puts [format "%s: %d read registers fixed beside its pins" [$inst getName] $placed]
}
