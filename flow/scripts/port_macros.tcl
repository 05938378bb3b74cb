# SRAM columns of the partition
# The five SRAMs stand upright in one row across the middle of the core, between band N above
# and band S below. Every SRAM has its signal pins on one long edge, so the ways stand in pairs
# whose pins face a shared channel (way 0 and way 1, way 2 and way 3), and the tag SRAM faces the
# east channel. From west to east: west channel, way 0 (R90), channel A, way 1 (MXR90), way 2
# (R90), channel B, way 3 (MXR90), tag (R90), east channel.
#
# Standing upright, the columns leave every channel open from band N to band S, and Metal5,
# which runs east and west, crosses over the SRAMs. Laid as horizontal strips, every wire
# between the bands had to pass two 70 um side channels, which overflowed at global routing.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# SRAMs by master
set tag {}
set ways {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend tag $inst }
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend ways $inst }
  }
}
if {[llength $tag] != 1 || [llength $ways] != 4} {
  utl::error FLW 901 "expected one tag SRAM and four way SRAMs, found [llength $tag] and [llength $ways]"
}
set ways [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ways]
lassign $ways way0 way1 way2 way3

# Upright, an SRAM's width is its master's height
proc upright_width {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}
set column_height [expr {double([[$way0 getMaster] getWidth]) / $dbu}]

# Columns across the core
set pair_channel $::env(PORT_PAIR_CHANNEL)
set back_gap $::env(PORT_BACK_GAP)
set order [list \
  $way0 R90 $::env(PORT_WEST_CHANNEL) \
  $way1 MXR90 $pair_channel \
  $way2 R90 $back_gap \
  $way3 MXR90 $pair_channel \
  $tag R90 $back_gap]
set used 0.0
foreach {inst orientation space} $order {
  set used [expr {$used + $space + [upright_width $inst]}]
}
set east_channel [expr {$core_ux - $core_lx - $used}]
if {$east_channel < $pair_channel} {
  utl::error FLW 902 [format "east channel of %.2f um is narrower than the pair channels" $east_channel]
}

# Band N takes PORT_NORTH_SHARE of the height that the columns leave
set spare [expr {$core_uy - $core_ly - $column_height}]
set band_south [snap [expr {$spare * (1.0 - $::env(PORT_NORTH_SHARE))}] 0.0 $row_height]
set column_y [expr {$core_ly + $band_south}]

set x $core_lx
foreach {inst orientation space} $order {
  set x [snap [expr {$x + $space}] $core_lx $site_width]
  # place_macro checks a rotated macro against the core as if unrotated, so odb places it
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($column_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-28s %-4s x %.2f to %.2f, y %.2f to %.2f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set x [expr {double([$box xMax]) / $dbu}]
}
puts [format "Bands: N %.2f um, S %.2f um; channels: west %.2f, pairs %.2f, east %.2f um" \
  [expr {$core_uy - $column_y - $column_height}] $band_south $::env(PORT_WEST_CHANNEL) \
  $pair_channel [expr {$core_ux - $x}]]
