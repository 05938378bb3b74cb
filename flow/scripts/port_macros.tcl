# SRAM strips of the partition
# From north to south: band N, tag (MX), way 0 (R0), band M1, way 1 (MX), way 2 (R0), band M2,
# way 3 (MX), band S. Every SRAM has its pins on its bottom edge, so the orientations turn them
# towards the band that reads them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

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

proc macro_height {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc macro_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc row_below {y} {
  global core_ly row_height
  expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}
}

# Band heights
# The middle bands hold two ways' read registers and way select, and carry the SRAM buses along
# their 784 um; 80 um gives Metal3 and Metal5 about 380 tracks there. Bands N and S share what is
# left in proportion to their logic. Stacked SRAMs face each other with their pinless edges, a
# gap of two rows apart.
set band_middle [expr {round($::env(PORT_BAND_MIDDLE) / $row_height) * $row_height}]
set gap [expr {2 * $row_height}]
set way_height [macro_height $way0]
set tag_height [macro_height $tag]
set stack [expr {$tag_height + 4 * $way_height + 2 * $gap + 2 * $band_middle + 2 * $row_height}]
set spare [expr {$core_uy - $core_ly - $stack}]
if {$spare < 20 * $row_height} {
  utl::error FLW 902 "core of [expr {$core_uy - $core_ly}] um is too low for the SRAM stack of $stack um"
}
set band_north [expr {round($spare * $::env(PORT_BAND_NORTH_SHARE) / $row_height) * $row_height}]

# Stack
set macro_x [expr {$core_lx + $::env(CHANNEL_WIDTH)}]
set tag_top [expr {$core_uy - $band_north}]
set tag_bottom [expr {$tag_top - $tag_height}]
set way0_bottom [row_below [expr {$tag_bottom - $gap - $way_height}]]
set way1_top [expr {$way0_bottom - $band_middle}]
set way1_bottom [expr {$way1_top - $way_height}]
set way2_bottom [row_below [expr {$way1_bottom - $gap - $way_height}]]
set way3_top [expr {$way2_bottom - $band_middle}]
set way3_bottom [expr {$way3_top - $way_height}]

set placements [list \
  $tag $tag_bottom MX \
  $way0 $way0_bottom R0 \
  $way1 $way1_bottom MX \
  $way2 $way2_bottom R0 \
  $way3 $way3_bottom MX]
foreach {inst y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-40s %s at (%.2f, %.2f)" [$inst getName] $orientation $macro_x $y]
}
puts [format "Bands: N %.2f um, M1 and M2 %.2f um, S %.2f um" $band_north $band_middle [expr {$way3_bottom - $core_ly}]]
