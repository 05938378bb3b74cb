# Keep-outs around the SRAM columns
# A halo keeps cells off each SRAM edge, wider on its pin edge for pin access. The gaps between
# columns that stand back to back take no cells, and port_rows.tcl removes their rows, so that
# no fill cell lands in them either.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]
set pin_halo [expr {round($::env(PORT_PIN_HALO) * $dbu)}]
set back_gap [expr {round(($::env(PORT_BACK_GAP) + 0.5) * $dbu)}]

proc pins_east {inst} {
  expr {[$inst getOrient] in {R90 MYR90}}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# The rows' cut (port_rows.tcl) removes every row that comes within the halo of a column, so
# the keep-out reaches out to the next row edge above and below, and no rowless room is left open
# to the placer.
proc row_edge {y direction} {
  set block [ord::get_db_block]
  set origin [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {double($y - $origin) / $row_height}]
  set rows [expr {$direction eq "down" ? floor($rows) : ceil($rows)}]
  expr {$origin + int($rows) * $row_height}
}

foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[pins_east $inst] ? $halo : $pin_halo}]
  set east [expr {[pins_east $inst] ? $pin_halo : $halo}]
  set bottom [row_edge [expr {[$box yMin] - $halo}] down]
  set top [row_edge [expr {[$box yMax] + $halo}] up]
  odb::dbBlockage_create $block [expr {[$box xMin] - $west}] $bottom [expr {[$box xMax] + $east}] $top

  foreach other $macros {
    set right [$other getBBox]
    set gap [expr {[$right xMin] - [$box xMax]}]
    if {$gap > 0 && $gap <= $back_gap} {
      odb::dbBlockage_create $block [$box xMax] $bottom [$right xMin] $top
    }
  }
}
