# Read-back of the top's LEF against the RTL's ports, the pin sides and the final database
# Run in openroad with VIEW_LEF, VIEW_PORTS (yosys portlist of the RTL), VIEW_ODB and TECH_LEF.
# Any miss fails the run.

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}
proc listed {names} {
  if {[llength $names] == 0} { return "" }
  return ": [lrange [lsort -dictionary $names] 0 4][expr {[llength $names] > 5 ? " and [expr {[llength $names] - 5}] more" : ""}]"
}

foreach file [list $::env(VIEW_LEF) $::env(VIEW_PORTS) $::env(VIEW_ODB) $::env(TECH_LEF)] {
  if {![file exists $file]} {
    puts "FAIL  $file does not exist"
    exit 1
  }
}

# RTL ports, one name a bit
set ports {}
set input [open $::env(VIEW_PORTS)]
while {[gets $input line] >= 0} {
  if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction left right name]} continue
  if {$left == 0 && $right == 0} {
    dict set ports $name [string toupper $direction]
    continue
  }
  for {set bit [expr {min($left, $right)}]} {$bit <= max($left, $right)} {incr bit} {
    dict set ports "$name\[$bit\]" [string toupper $direction]
  }
}
close $input

# LEF
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $::env(TECH_LEF)
set library [odb::read_lef $lef_db $::env(VIEW_LEF)]
set tech [$lef_db getTech]
set master [$library findMaster creamery_fra]
if {$master eq "NULL"} {
  puts "FAIL  no macro creamery_fra in $::env(VIEW_LEF)"
  exit 1
}
set lef_dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Final database
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(VIEW_ODB)
set block [[$placed_db getChip] getBlock]
set placed_dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
check [expr {$width * $placed_dbu == [$die dx] * $lef_dbu && $height * $placed_dbu == [$die dy] * $lef_dbu}] \
  [format "macro %.2f x %.2f um, the die's size" [expr {double($width) / $lef_dbu}] [expr {double($height) / $lef_dbu}]]

proc shape {layer box dbu} {
  format "%s %.3f %.3f %.3f %.3f" $layer [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}
proc lef_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape [[$box getTechLayer] getName] $box $::lef_dbu]
    }
  }
  return [lsort $shapes]
}

# Signal pins against the RTL
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    dict set signal_pins [$mterm getName] $mterm
  }
}
set missing {}
set extra {}
set turned {}
dict for {name direction} $ports {
  if {![dict exists $signal_pins $name]} {
    lappend missing $name
  } elseif {[[dict get $signal_pins $name] getIoType] ne $direction} {
    lappend turned $name
  }
}
foreach name [dict keys $signal_pins] {
  if {![dict exists $ports $name]} { lappend extra $name }
}
check [expr {[llength $missing] == 0}] "[dict size $ports] RTL port bits, [llength $missing] without a LEF pin[listed $missing]"
check [expr {[llength $extra] == 0}] "[dict size $signal_pins] LEF signal pins, [llength $extra] not in the RTL[listed $extra]"
check [expr {[llength $turned] == 0}] "[llength $turned] LEF pins with another direction than the RTL's[listed $turned]"

# Sides
proc side {mterm} {
  set box [$mterm getBBox]
  if {[$box yMax] >= $::height} { return north }
  if {[$box yMin] <= 0} { return south }
  if {[$box xMin] <= 0} { return west }
  if {[$box xMax] >= $::width} { return east }
  return inside
}
set sides {
  north {ahb*}
  south {flash_* clk rst_n}
  east  {link_*}
  west  {mbist_* scan_* test_mode}
}
set unplanned [dict keys $signal_pins]
dict for {wanted patterns} $sides {
  set found 0
  set wrong {}
  foreach name [dict keys $signal_pins] {
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      incr found
      set unplanned [lsearch -all -inline -not -exact $unplanned $name]
      set edge [side [dict get $signal_pins $name]]
      if {$edge ne $wanted} { lappend wrong "$name ($edge)" }
      break
    }
  }
  check [expr {$found > 0 && [llength $wrong] == 0}] "$found pins $patterns on the $wanted edge[listed $wrong]"
}
check [expr {[llength $unplanned] == 0}] "[llength $unplanned] pins without a planned edge[listed $unplanned]"

# Pins as placed
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![dict exists $signal_pins $name]} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape [[$box getTechLayer] getName] $box $placed_dbu]
    }
  }
  if {[lsort $shapes] ne [lef_shapes [dict get $signal_pins $name]]} { lappend moved $name }
}
set layers {}
dict for {name mterm} $signal_pins {
  foreach item [lef_shapes $mterm] { dict incr layers [lindex $item 0] }
}
check [expr {[llength $moved] == 0}] "pin shapes on the final database's layers and edges ($layers)[listed $moved]"

# Supplies: each supply net of the final database is a pin made of its TopMetal2 straps
set supply_nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$net getName]
  lappend supply_nets $name
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [shape TopMetal2 $box $placed_dbu]
      }
    }
  }
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    check 0 "$name, [llength $straps] TopMetal2 straps in the final database, has no LEF pin"
    continue
  }
  set shapes [lef_shapes $mterm]
  check [expr {[$mterm getSigType] eq $type && [llength $straps] > 0 && $shapes eq [lsort $straps]}] \
    "$name pin, USE [$mterm getSigType], [llength $shapes] shapes on [lsort -unique [lmap item $shapes {lindex $item 0}]], against [llength $straps] TopMetal2 straps of the $type net"
}
check [expr {[lsort $supply_pins] eq [lsort $supply_nets]}] "supply pins [lsort $supply_pins], supply nets [lsort $supply_nets]"

# Obstructions from Metal1 up to TopMetal1, none above
set highest [[$tech findLayer TopMetal1] getRoutingLevel]
set covered {}
set above {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $highest} {
    lappend above [$layer getName]
  } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [$layer getName]
  }
}
set uncovered {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $highest && [$layer getName] ni $covered} {
    lappend uncovered [$layer getName]
  }
}
check [expr {[llength $uncovered] == 0}] "obstructions over the whole macro on [lsort -unique $covered][expr {[llength $uncovered] ? ", not on $uncovered" : ""}]"
check [expr {[llength $above] == 0}] "no obstruction above TopMetal1[listed $above]"

if {$failures} {
  puts "top LEF: $failures checks failed"
  exit 1
}
puts "top LEF: every check passed"
