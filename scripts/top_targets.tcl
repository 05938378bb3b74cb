# Floorplan targets on the routed databases: partition utilization, channels and outline
# Run in openroad with TARGET (utilization, channels or outline) and TARGET_ODB. Any miss fails.

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

if {![file exists $::env(TARGET_ODB)]} {
  puts "FAIL  $::env(TARGET_ODB) does not exist"
  exit 1
}
read_db $::env(TARGET_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

switch $::env(TARGET) {
  utilization {
    # Cells, antenna cells and macros over the core, as sign-off counts them, without fill. The
    # core must read at least 56%, and at most a point more.
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]]} continue
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set figure [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set rows_built [expr {[um [$core dy]] / $row_height}]
    set rows_needed [expr {($cell_area + $macro_area) / 0.56 / [um [$core dx]] / $row_height}]
    set ok [expr {$figure >= 56.0 && $figure <= 57.0}]
    set message [format "partition utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, %.2f rows built, %.2f at 56%%), target 56.0%% to 57.0%%" \
      $figure $cell_area $macro_area $core_area $rows_built $rows_needed]
  }
  channels {
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fra_port"} { lappend boxes [$inst getBBox] }
    }
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    set widest 0.0
    set narrowest 1e9
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
      set gap [um [expr {[$right xMin] - [$left xMax]}]]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
    }
    set ok [expr {[llength $boxes] == 4 && $narrowest >= 0 && $widest <= 25.0}]
    if {[llength $boxes] < 2} {
      set message "[llength $boxes] partitions, target 4"
    } else {
      set message [format "%d partitions, channels %.2f to %.2f um, at most 25" [llength $boxes] $narrowest $widest]
    }
  }
  outline {
    set figure [expr {double([$die dx]) / [$die dy]}]
    set ok [expr {abs($figure - 2.0) <= 0.1}]
    set message [format "outline %.2f x %.2f um, %.3f:1, target 2:1" [um [$die dx]] [um [$die dy]] $figure]
  }
  default {
    puts "FAIL  unknown target $::env(TARGET)"
    exit 1
  }
}

puts "[expr {$ok ? "pass" : "FAIL"}]  $message"
exit [expr {!$ok}]
