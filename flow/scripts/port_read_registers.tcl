# Read registers and tie cells along their SRAM's pin edge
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

proc place_fixed {inst x y row} {
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

foreach inst $macros {
  set box [$inst getBBox]
  set placed 0
  array unset taken
  array unset used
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
      place_fixed $register $x $y $row
      set used($row) [expr {$width + $slack + $site_width}]
      incr placed
    }
  }

  # The floorplan ties SRAM inputs before the SRAMs are placed, one tie cell a pin, and the
  # placer then left many far from their pin: a tie cell is a weak driver, and a few hundred
  # microns of wire over the columns gave slews of up to 2.8 ns at the pin. Each tie cell that
  # holds an SRAM pin is fixed beside that pin, in its row or the nearest one with room, beyond
  # any read register there.
  set tied 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal]} continue
    set tie ""
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tie [$other getInst] }
    }
    if {$tie eq "" || [llength [$net getITerms]] != 2} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set width [[$tie getMaster] getWidth]
    set home [expr {($pin_y - [$core yMin]) / $row_height}]
    set row $home
    foreach step {0 1 -1 2 -2} {
      set candidate [expr {$home + $step}]
      if {![info exists used($candidate)]} { set used($candidate) 0 }
      if {$used($candidate) < $used($row)} { set row $candidate }
    }
    if {[pins_east $inst]} {
      set x [expr {[$box xMax] + $pin_halo + $used($row) + $site_width - 1}]
    } else {
      set x [expr {[$box xMin] - $pin_halo - $used($row) - $width}]
    }
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + $row * $row_height}]
    place_fixed $tie $x $y $row
    set used($row) [expr {$used($row) + $width + $site_width}]
    incr tied
  }
  puts [format "%s: %d read registers and %d tie cells fixed beside its pins" \
    [$inst getName] $placed $tied]
}
