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
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set area [expr {$width * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, $width)}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core: the SRAM strips with a channel on each side, high enough for the utilization target
set core_width [expr {$macro_width + 2 * $::env(CHANNEL_WIDTH)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_area [expr {($cell_area + $macro_area) / $::env(PARTITION_UTILIZATION)}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]

# A margin of a few sites and one row keeps the pins clear of the rows
set margin_x [expr {6 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Partition cells %.0f um2, macros %.0f um2, %.0f%% of a core of %.2f x %.2f um (%d rows)" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $core_width $core_height $rows]
puts "Partition die $::env(DIE_AREA), core $::env(CORE_AREA)"
