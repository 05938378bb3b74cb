# Read-back of one of the top's Liberty views against the RTL's ports and the clock's arcs
# Run in sta with VIEW_LIBERTY, VIEW_CORNER (slow, typ or fast) and VIEW_PORTS (yosys portlist of
# the RTL). Any miss fails the run.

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

# Operating conditions of each corner
set conditions {
  slow {1.08 125.0}
  typ  {1.20 25.0}
  fast {1.32 -40.0}
}

# Inputs that have no setup or hold arc in functional mode, where the test pins are held and
# scan_clk is deselected. rst_n has no hold check (sdc/creamery_fra/reset.sdc), and the link
# register takes only the opcode and field bits of link_data.
set without_setup {scan_clk test_mode scan_en mbist_en}
for {set bit 12} {$bit <= 27} {incr bit} {
  lappend without_setup "link_data\[$bit\]"
}
set without_hold [concat $without_setup rst_n]
set supplies {VDD VSS}

foreach file [list $::env(VIEW_PORTS) $::env(VIEW_LIBERTY)] {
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
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($left, $right)}]} {$bit <= max($left, $right)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
close $input

set corner $::env(VIEW_CORNER)
set file $::env(VIEW_LIBERTY)

# Library and its corner
set channel [open $file]
set text [read $channel]
close $channel
set voltage [expr {[regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> value] ? $value : "none"}]
set temperature [expr {[regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> value] ? $value : "none"}]
lassign [dict get $conditions $corner] wanted_voltage wanted_temperature
check [expr {$voltage == $wanted_voltage && $temperature == $wanted_temperature}] \
  "$corner at $voltage V and $temperature C, wanted $wanted_voltage V and $wanted_temperature C"

read_liberty $file
set cell [get_lib_cells -quiet */creamery_fra]
if {[llength $cell] != 1} {
  puts "FAIL  $corner: no cell creamery_fra"
  exit 1
}

# Pins against the RTL
set pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set pins [$member name] [get_property $member direction]
    }
    $members finish
  } else {
    dict set pins [$port name] [get_property $port direction]
  }
}
$iterator finish
set missing {}
set turned {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend missing $name
  } elseif {[dict get $pins $name] ne $direction} {
    lappend turned $name
  }
}
set extra {}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name] && $name ni $supplies} { lappend extra $name }
}
check [expr {[llength $missing] == 0}] "$corner: [dict size $ports] RTL port bits, [llength $missing] without a pin[listed $missing]"
check [expr {[llength $extra] == 0}] "$corner: [dict size $pins] pins, [llength $extra] neither in the RTL nor a supply[listed $extra]"
check [expr {[llength $turned] == 0}] "$corner: [llength $turned] pins with another direction than the RTL's[listed $turned]"

# Arcs
set setup {}
set hold {}
set clock_to_output {}
set other {}
foreach arcs [$cell timing_arc_sets] {
  set role [$arcs role]
  if {$role in {"min clock tree path" "max clock tree path"}} continue
  set from [[$arcs from] name]
  set to [[$arcs to] name]
  if {$from ne "clk"} {
    lappend other "$from $to"
    continue
  }
  switch -- $role {
    setup { lappend setup $to }
    hold { lappend hold $to }
    "Reg Clk to Q" { lappend clock_to_output $to }
    default { lappend other "$role $to" }
  }
}
set inputs {}
set outputs {}
dict for {name direction} $ports {
  if {$direction eq "input" && $name ne "clk"} { lappend inputs $name }
  if {$direction eq "output"} { lappend outputs $name }
}
foreach {kind found excepted} [list setup $setup $without_setup hold $hold $without_hold] {
  set lacking {}
  set unexpected {}
  set count 0
  foreach name $inputs {
    set expected [expr {$name ni $excepted}]
    set present [expr {$name in $found}]
    if {$expected && !$present} { lappend lacking $name }
    if {!$expected && $present} { lappend unexpected $name }
    incr count $expected
  }
  check [expr {[llength $lacking] == 0}] "$corner: $kind from clk on [expr {$count - [llength $lacking]}] of $count inputs[listed $lacking]"
  check [expr {[llength $unexpected] == 0}] "$corner: [llength $unexpected] inputs with $kind that functional mode leaves without[listed $unexpected]"
}
set lacking {}
foreach name $outputs {
  if {$name ni $clock_to_output} { lappend lacking $name }
}
check [expr {[llength $lacking] == 0}] "$corner: clock to output from clk on [expr {[llength $outputs] - [llength $lacking]}] of [llength $outputs] outputs[listed $lacking]"
check [expr {[llength $other] == 0}] "$corner: [llength $other] other arcs[listed $other]"

if {$failures} {
  puts "top Liberty: $failures checks failed"
  exit 1
}
puts "top Liberty: every check passed"
