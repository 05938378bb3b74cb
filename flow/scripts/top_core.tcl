# Outline of the assembled block
# The four partitions stand side by side along the north edge, PARTITION_GAP apart, and the die
# is twice as wide as it is high, which leaves the band below them to the top's logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fra_port"} { lappend partitions $inst }
}
if {[llength $partitions] != 4} {
  utl::error FLW 920 "expected four fra_port partitions, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# Width from the partitions, height from the 2:1 outline, both on the site grid
# The band below the partitions keeps at least TOP_MIN_BAND, which may make the outline a little
# less than 2:1. At a band of 223 um global placement did not converge (run 35, a trial on
# the views of run 32).
set margin $::env(TOP_MARGIN)
set core_width [expr {4 * $partition_width + 3 * $::env(PARTITION_GAP)}]
set die_width [expr {$core_width + 2 * $margin}]
set rows [expr {round(($die_width / 2.0 - 2 * $margin) / $row_height)}]
set band_rows [expr {int(ceil(($partition_height + $::env(TOP_MIN_BAND)) / $row_height)) + $::env(TOP_PIN_ROWS)}]
set rows [expr {max($rows, $band_rows)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set band [expr {$core_height - $partition_height - $::env(TOP_PIN_ROWS) * $row_height}]
if {$band < 200} {
  utl::error FLW 921 "the band below the partitions is only $band um"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Top die %.2f x %.2f um, partitions %.2f x %.2f um, band %.2f um" \
  $die_width $die_height $partition_width $partition_height $band]
