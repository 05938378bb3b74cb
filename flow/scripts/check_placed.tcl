# Constraints, macros and supplies of a globally placed database
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply. Run through the flow (make flow-ci) with CHECK_ODB set.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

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

# Every object query in the constraints must match something
proc read_matching {sdc} {
  set ::unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::matching_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::matching_COMMAND {*}$args]
      if {[llength $found] == 0} { lappend ::unmatched "COMMAND $args" }
      return $found
    }]
  }
  read_sdc $sdc
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ""
    rename ::matching_$command $command
  }
  check [expr {[llength $::unmatched] == 0}] \
    "$sdc matches every object it names[expr {[llength $::unmatched] ? ": not [lrange $::unmatched 0 4]" : ""}]"
}

# The flow's constraints: nothing unconstrained
read_matching $::env(FLOW_SDC)
estimate_parasitics -placement
with_output_to_variable report {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
check [expr {[string trim $report] eq ""}] "check_setup finds no unconstrained endpoint, unclocked register or loop"
if {[string trim $report] ne ""} { puts $report }

# Each mode's constraints read after them, only for what they name
foreach mode {func mbist shift} {
  read_matching sdc/$::env(DESIGN_NAME)/$mode.sdc
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set master [$inst getMaster]
  switch [$inst getOrient] {
    R0 { set symmetric 1 }
    MX { set symmetric [$master getSymmetryX] }
    MY { set symmetric [$master getSymmetryY] }
    R180 { set symmetric [expr {[$master getSymmetryX] && [$master getSymmetryY]}] }
    R90 - R270 { set symmetric [$master getSymmetryR90] }
    default { set symmetric [expr {[$master getSymmetryR90] && ([$master getSymmetryX] || [$master getSymmetryY])}] }
  }
  check [expr {[$inst isPlaced] && [$inst getPlacementStatus] ne "PLACED" && $symmetric &&
    [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] &&
    $x % $grid == 0 && $y % $grid == 0}] \
    "[$inst getName] fixed in the die on the manufacturing grid, orientation [$inst getOrient]"
  foreach other $macros {
    if {$other eq $inst} break
    set b [$other getBBox]
    set apart [expr {[$box xMax] <= [$b xMin] || [$b xMax] <= [$box xMin] || [$box yMax] <= [$b yMin] || [$b yMax] <= [$box yMin]}]
    check $apart "[$inst getName] clear of [$other getName]"
  }
}

# Supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $loose] == 0}] "every supply pin on a supply net of its kind[expr {[llength $loose] ? ": not [lrange $loose 0 4]" : ""}]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  # Cells are not legalized yet, so the grid is checked with its macros and without the cells.
  check [expr {![catch {check_power_grid -net [$net getName] -floorplanning -error_file /dev/null} message]}] \
    "[$net getName] grid in one piece and reaching every macro"
}

if {$failures} {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: all checks passed"
