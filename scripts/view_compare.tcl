# The top timed on the partition views against flat timing, on the same paths through the partition pins
# COMPARE_STEP=views and COMPARE_STEP=flat run in sta for one mode and corner, the flat session
# after the views session. COMPARE_STEP=table runs in tclsh on the flat files, named on the
# command line.

source sdc/fra_port/budgets.sdc
set step $env(COMPARE_STEP)
set partitions {u_port0 u_port1 u_port2 u_port3}

if {$step in {views flat}} {
  set mode $env(COMPARE_MODE)
  set corner $env(COMPARE_CORNER)
  set output $env(COMPARE_OUTPUT)/$mode.$corner
  set check [expr {[string match slow* $corner] ? "setup" : "hold"}]
  set side [expr {$check eq "setup" ? "max" : "min"}]

  set inputs {COMPARE_TOP_NETLIST COMPARE_TOP_PARASITICS COMPARE_CELL_LIBRARIES}
  lappend inputs {*}[expr {$step eq "views" ? "COMPARE_VIEWS" : "COMPARE_PORT_NETLIST COMPARE_PORT_PARASITICS"}]
  foreach name $inputs {
    if {![file exists $env($name)]} { error "$name: $env($name) does not exist" }
  }

  # Libraries of the corner
  # The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C one.
  set sram_corner [string map {m40C m55C} $corner]
  read_liberty $env(COMPARE_CELL_LIBRARIES)/sg13g2_stdcell_$corner.lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }

  # The partitions as views, or as their own netlist with its parasitics on each instance
  set parasitics [list $env(COMPARE_TOP_PARASITICS)/$corner.spef]
  if {$step eq "views"} {
    set view $env(COMPARE_VIEWS)/fra_port_[lindex [split $corner _] 0].lib
    if {![file exists $view]} { error "$view does not exist" }
    read_liberty $view
  } else {
    read_verilog $env(COMPARE_PORT_NETLIST)
    lappend parasitics $env(COMPARE_PORT_PARASITICS)/$corner.spef
  }
  foreach file $parasitics {
    if {![file exists $file]} { error "$file does not exist" }
  }
  read_verilog $env(COMPARE_TOP_NETLIST)
  link_design creamery_fra
  read_spef [lindex $parasitics 0]
  if {$step eq "flat"} {
    foreach partition $partitions {
      if {[llength [get_cells -quiet $partition/*]] == 0} { error "$partition did not link to the partition's netlist" }
      read_spef -path $partition [lindex $parasitics 1]
    }
  } elseif {[get_property [get_cells u_port0] ref_name] ne "fra_port" || [llength [get_cells -quiet u_port0/*]] > 0} {
    error "u_port0 did not link to the partition's view"
  }

  # The mode's constraints, with the tree built
  # The partitions' mbist_en is held as flat timing holds it, so that both sessions time the
  # same paths.
  set ::clock_tree_built 1
  source sdc/creamery_fra/$mode.sdc
  switch $mode {
    func { set_case_analysis 0 [get_pins u_port*/mbist_en] }
    mbist { set_case_analysis 1 [get_pins u_port*/mbist_en] }
  }

  # The whole design is timed once before the filtered path searches below. Without it, the
  # first find_timing_paths -from ran for over half an hour on the flat design.
  sta::worst_slack_cmd $side
}

if {$step eq "views"} {
  # Worst path through the partition pins of each class
  # An input class ends at the view's check arc on the pin. An output class starts at the view's
  # clock pin and passes the pin on its delay arc.
  set stream [open $output.views.part w]
  foreach class [lsort [array names port_class]] {
    set pins {}
    foreach pattern $port_class($class) {
      lappend pins {*}[get_pins -quiet u_port*/$pattern]
    }
    if {[llength $pins] == 0} { error "no partition pin of class $class" }
    set option [expr {[string match *_in $class] ? "-to" : "-through"}]
    set worst ""
    foreach path [find_timing_paths $option $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} {
      puts $stream [list path $class $check untimed]
      continue
    }
    set names [lmap pin $pins { get_full_name $pin }]
    set through ""
    foreach point [get_property $worst points] {
      set name [get_full_name [get_property $point pin]]
      if {$name in $names} { set through $name }
    }
    if {$through eq ""} { error "$class: the worst path passes none of the class's pins" }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set slack [get_property $worst slack]
    if {![string is double -strict $slack]} { error "$class: unreadable slack '$slack'" }
    puts $stream [list path $class $check [format %.4f $slack] $start $through $end]
  }
  close $stream
  file rename -force $output.views.part $output.views
  exit 0
}

if {$step eq "flat"} {
  # The same paths, flat
  # An input class's path continues inside the partition to a register, so it is timed from the
  # same start through the same pin. An output class's path starts at a register inside the
  # partition, so it is timed through the same pin to the same end.
  if {![file exists $output.views]} { error "$output.views does not exist" }
  set source [open $output.views]
  set stream [open $output.flat.part w]
  set lines 0
  while {[gets $source line] >= 0} {
    incr lines
    if {[lindex $line 0] ne "path"} { error "$output.views: unreadable line: $line" }
    lassign $line - class kind slack start through end
    if {$slack eq "untimed"} {
      puts $stream [list path $class $kind untimed]
      continue
    }
    set pin [get_pins $through]
    if {[string match *_in $class]} {
      # A register's start is named by its output, and -from takes its clock pin.
      set from [get_ports -quiet $start]
      if {[llength $from] == 0} {
        set from [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "is_register_clock == 1"]
      }
      if {[llength $from] != 1} { error "$class: no single start for $start" }
      set paths [find_timing_paths -from $from -through $pin -path_delay $side -group_path_count 1]
    } else {
      set to [get_ports -quiet $end]
      if {[llength $to] == 0} { set to [get_pins $end] }
      set paths [find_timing_paths -through $pin -to $to -path_delay $side -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} { error "$class: no flat path from $start through $through to $end" }
    set flat [get_property $worst slack]
    if {![string is double -strict $flat]} { error "$class: unreadable flat slack '$flat'" }
    set inner [expr {[string match *_in $class] ? [get_property $worst endpoint] : [get_property $worst startpoint]}]
    puts $stream [list path $class $kind $slack [format %.4f $flat] $start $through $end [get_full_name $inner]]
  }
  close $source
  close $stream
  if {$lines == 0} { error "$output.views is empty" }
  file rename -force $output.flat.part $output.flat
  exit 0
}

if {$step ne "table"} { error "COMPARE_STEP must be views, flat or table, not $step" }

# Table against the margins of the check arcs
# COMPARE_MARGINS is the table that make view-margins writes, whose per-port lines give each
# input pin's margin.
set margins $env(COMPARE_MARGINS)
if {![file exists $margins]} { error "$margins does not exist" }
set stream [open $margins]
while {[gets $stream line] >= 0} {
  if {[llength $line] == 7 && [lindex $line 2] in {setup hold} && [string is double -strict [lindex $line 5]]} {
    set margin([lindex $line 0],[lindex $line 2]) [lindex $line 5]
  }
}
close $stream
if {![array exists margin]} { error "$margins holds no per-port margin" }

set files $argv
if {[llength $files] == 0} { error "usage: COMPARE_STEP=table tclsh view_compare.tcl MODE.CORNER.flat ..." }
set rows {}
foreach file $files {
  if {![file exists $file]} { error "$file does not exist" }
  if {![regexp {^([a-z]+)\.([a-z]+_[^.]+)\.flat$} [file tail $file] -> mode corner]} {
    error "$file: no mode and corner in the name"
  }
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] ne "path"} { error "$file: unreadable line: $line" }
    lassign $line - class check view flat start through end inner
    if {$view eq "untimed"} {
      lappend rows [list $class $mode $corner $check untimed]
      continue
    }
    foreach value [list $view $flat] {
      if {![string is double -strict $value]} { error "$file: unreadable line: $line" }
    }
    set difference [expr {$view - $flat}]
    set port [lindex [split $through /] end]
    if {[string match *_in $class]} {
      if {![info exists margin($port,$check)]} { error "$margins: no $check margin for $port" }
      set arc $margin($port,$check)
      set rest [format %.3f [expr {$difference - $arc}]]
      set arc [format %.3f $arc]
    } else {
      set arc "-"
      set rest [format %.3f $difference]
    }
    lappend rows [list $class $mode $corner $check [format %.3f $view] [format %.3f $flat] \
      [format %.3f $difference] $arc $rest $start $through $inner $end]
  }
  close $stream
}

set table {}
lappend table "Top on the partition views against flat timing, worst path through each class of partition pins (ns)"
lappend table "difference = views - flat; rest = difference - margin of the pin's check arc"
lappend table [format "%-11s %-5s %-5s %7s %7s %7s %7s %7s  %s" class mode check views flat diff margin rest "path"]
set untimed 0
foreach row [lsort -index 0 $rows] {
  lassign $row class mode corner check view flat difference arc rest start through inner end
  if {$view eq "untimed"} {
    lappend table [format "%-11s %-5s %-5s %7s" $class $mode $check "no path"]
    continue
  }
  set path [expr {[string match *_in $class] ? "$start > $through > $inner" : "$inner > $through > $end"}]
  lappend table [format "%-11s %-5s %-5s %7s %7s %7s %7s %7s  %s" $class $mode $check $view $flat $difference $arc $rest $path]
}
foreach row $rows {
  lassign $row class mode corner check view
  if {$view ne "untimed"} { set timed($class,$check) 1 }
  set seen($class,$check) 1
}
foreach key [lsort [array names seen]] {
  if {![info exists timed($key)]} {
    lassign [split $key ,] class check
    lappend table "FAIL $class: no $check path in any mode"
    incr untimed
  }
}
set report [open $env(COMPARE_OUTPUT)/view_compare.txt w]
puts $report [join $table \n]
close $report
puts [join $table \n]
if {$untimed > 0} {
  file delete $env(COMPARE_OUTPUT)/view_compare.txt
  exit 1
}
