# Read registers along their SRAM's pin edge
# Left to the placer, read registers drifted away from their SRAM and pulled A_DOUT and the way
# select across the channels. Each read register is placed and fixed beside the A_DOUT pin that
# it reads, just outside the pin halo, in the row of that pin. This follows the rows' cut, which
# leaves rows with fixed cells whole.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_halo [expr {round($::env(PORT_PIN_HALO) * [$block getDbUnitsPerMicron])}]
proc pins_east {inst} {
  expr {[$inst getOrient] in {R90 MYR90}}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# West of a column, room for the next drive strength, which is wider
set slack [expr {2 * $site_width}]

foreach inst $macros {
  set box [$inst getBBox]
  set placed 0
  array unset taken
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      if {[$register findITerm CLK] eq "NULL"} continue
      set width [[$register getMaster] getWidth]
      set row [expr {($pin_y - [$core yMin]) / $row_height}]
      while {[info exists taken($row)]} { incr row }
      set taken($row) 1
      if {[pins_east $inst]} {
        set x [expr {[$box xMax] + $pin_halo + $site_width - 1}]
      } else {
        set x [expr {[$box xMin] - $pin_halo - $width - $slack}]
      }
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
      set y [expr {[$core yMin] + $row * $row_height}]
      $register setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      incr placed
    }
  }
  puts [format "%s: %d read registers fixed beside its pins" [$inst getName] $placed]
}

