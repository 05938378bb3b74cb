# Partitions in R0 along the north edge, u_port0 at the west end
# A strip of rows stays free above them for the buffers of the AHB pins, which stand straight
# above the partitions' own pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fra_port"} { lappend partitions $inst }
}
set partitions [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set strip [expr {$::env(TOP_PIN_ROWS) * $row_height}]
set x [expr {double([$core xMin]) / $dbu}]
foreach inst $partitions {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set y [expr {double([$core yMax] - [[$inst getMaster] getHeight]) / $dbu - $strip}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "%-8s R0 at (%.2f, %.2f)" [$inst getName] $x $y]
  set x [expr {$x + $width + $::env(PARTITION_GAP)}]
}
