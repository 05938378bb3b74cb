# Partition outline from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell and macro area
# Buffers in the synthesized netlist are ABC's, which the floorplan step removes, so they are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core
# The width is the plan's, so that four partitions fit the die side by side. The height sizes the
# routed partition for the utilization target: scan flops, the clock tree, hold buffers and
# repair grow the synthesized cells by PORT_CELL_GROWTH on the way. The core takes the most whole
# rows that keep the expected routed utilization at or above the target, so that it is never more
# than one row short of what the target needs.
set margin_x [expr {6 * $site_width}]
set margin_y $row_height
set core_width [expr {floor(($::env(PARTITION_WIDTH) - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set routed_area [expr {$cell_area * $::env(PORT_CELL_GROWTH) + $macro_area}]
set core_area [expr {$routed_area / $::env(PARTITION_UTILIZATION)}]
set rows [expr {int(floor($core_area / $core_width / $row_height + 1e-9))}]
# The die goal bounds the partition's height: at 421 rows the block is 3,801.60 x 1,910.16 um
# (7.262 mm2), and at 422 rows (run 60) 7.276 mm2, over the 7.27 mm2 goal. A core that the
# utilization target would make taller takes PORT_MAX_ROWS, and its utilization comes out higher.
if {[info exists ::env(PORT_MAX_ROWS)] && $rows > $::env(PORT_MAX_ROWS)} {
  puts "Core rows $rows for the utilization target, held at PORT_MAX_ROWS $::env(PORT_MAX_ROWS)"
  set rows $::env(PORT_MAX_ROWS)
}
set core_height [expr {$rows * $row_height}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Partition cells %.0f um2 (%.0f um2 expected routed), macros %.0f um2" \
  $cell_area [expr {$cell_area * $::env(PORT_CELL_GROWTH)}] $macro_area]
puts [format "Core %.2f x %.2f um (%d rows): %.1f%% synthesized, %.1f%% expected routed" \
  $core_width $core_height $rows [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $routed_area / ($core_width * $core_height)}]]
puts "Partition die $::env(DIE_AREA), core $::env(CORE_AREA)"
