# Margin that the partition views' setup and hold arcs lack, from the partition's sign-off netlist
# MARGIN_STEP=measure runs in sta for one mode and corner. MARGIN_STEP=table runs in tclsh on the
# measured files, named on the command line.

source sdc/fra_port/budgets.sdc
set step $env(MARGIN_STEP)

proc port_class_of {port} {
  global port_class
  set found ""
  foreach name [array names port_class] {
    foreach pattern $port_class($name) {
      if {[string match $pattern $port]} { set found $name }
    }
  }
  return $found
}

if {$step eq "measure"} {
  set mode $env(MARGIN_MODE)
  set corner $env(MARGIN_CORNER)
  set output $env(MARGIN_OUTPUT)/$mode.$corner.margins

  foreach name {MARGIN_NETLIST MARGIN_PARASITICS MARGIN_CELL_LIBRARIES} {
    if {![file exists $env($name)]} { error "$name: $env($name) does not exist" }
  }
  set parasitics $env(MARGIN_PARASITICS)/$corner.spef
  if {![file exists $parasitics]} { error "$parasitics does not exist" }

  # Libraries of the corner
  # The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C one.
  set sram_corner [string map {m40C m55C} $corner]
  read_liberty $env(MARGIN_CELL_LIBRARIES)/sg13g2_stdcell_$corner.lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }

  # Partition alone, as its views are written
  read_verilog $env(MARGIN_NETLIST)
  link_design fra_port
  read_spef $parasitics

  # The mode's constraints
  # The input delays are left on the clock's edge at the port instead of the registers' mean
  # arrival. Otherwise the reference register's own clock path would be derated on the launch
  # side, and that path lies outside the check arcs, so it would count into the margin.
  set ::timing_view 1
  set ::clock_tree_built 0
  source sdc/fra_port/$mode.sdc
  set_propagated_clock [all_clocks]

  # A path from an input straight to an output becomes a delay arc in the view, which the top
  # derates, so it must not count here.
  set through [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay min_max]
  if {[llength $through] > 0} {
    error "[llength $through] paths run from an input to an output, and their slack is no check arc's"
  }

  # Input ports by class
  set inputs {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_property $port name]
    if {$name eq "clk"} continue
    set class [port_class_of $name]
    if {![string match *_in $class]} { error "input $name is in no input class of budgets.sdc" }
    lappend inputs [list $name $class $port]
  }
  if {[llength $inputs] == 0} { error "the netlist has no input ports" }

  # Worst slack of each port and transition, in ns, or untimed
  proc port_slacks {inputs} {
    set slacks {}
    foreach input $inputs {
      lassign $input name class port
      foreach side {max min} {
        foreach transition {rise fall} {
          set slack [get_property $port slack_${side}_$transition]
          if {$slack eq "INF" || ([string is double -strict $slack] && abs($slack) > 1e20)} {
            set slack untimed
          } elseif {![string is double -strict $slack]} {
            error "$name: unreadable $side slack '$slack'"
          }
          dict set slacks $name $side $transition $slack
        }
      }
    }
    return $slacks
  }

  set derated [port_slacks $inputs]

  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  set plain [port_slacks $inputs]

  # One line per port and check
  # Fields: port, class, check, worst slack with the derates, without, and the margin, the
  # largest difference over both transitions. A port that the mode holds constant is held.
  set stream [open $output.part w]
  puts $stream "mode $mode $corner"
  foreach input $inputs {
    lassign $input name class port
    set held [expr {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}}]
    foreach side {max min} check {setup hold} {
      if {$held} {
        puts $stream "port $name $class $check held"
        continue
      }
      set worst_derated ""
      set worst_plain ""
      set margin ""
      foreach transition {rise fall} {
        set with [dict get $derated $name $side $transition]
        set without [dict get $plain $name $side $transition]
        if {$with eq "untimed" || $without eq "untimed"} continue
        if {$worst_derated eq "" || $with < $worst_derated} { set worst_derated $with }
        if {$worst_plain eq "" || $without < $worst_plain} { set worst_plain $without }
        set difference [expr {$without - $with}]
        if {$margin eq "" || $difference > $margin} { set margin $difference }
      }
      if {$margin eq ""} {
        puts $stream "port $name $class $check untimed"
      } else {
        puts $stream [format "port %s %s %s %.4f %.4f %.4f" $name $class $check $worst_derated $worst_plain $margin]
      }
    }
  }
  close $stream
  file rename -force $output.part $output
  exit 0
}

if {$step ne "table"} { error "MARGIN_STEP must be measure or table, not $step" }

# Per-class table from the measured files
# Setup margins are read at the slow corner and hold margins at the fast corner, each over every
# mode that was measured there.
set files $argv
if {[llength $files] == 0} { error "usage: MARGIN_STEP=table tclsh view_margins.tcl MODE.CORNER.margins ..." }
set modes(slow) {}
set modes(fast) {}
foreach file $files {
  if {![file exists $file]} { error "$file does not exist" }
  if {![regexp {^([a-z]+)\.([a-z]+)_[^.]+\.margins$} [file tail $file] -> mode role]} {
    error "$file: no mode and corner in the name"
  }
  if {$role ni {slow fast}} { error "$file: corner $role is neither slow nor fast" }
  set check [expr {$role eq "slow" ? "setup" : "hold"}]
  lappend modes($role) $mode
  set stream [open $file]
  set ports 0
  while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
      mode { continue }
      port {
        lassign $line - name class kind
        if {$kind ne $check} continue
        if {![info exists port_budget($class)] || ![string match *_in $class]} {
          error "$file: $name is in class $class, which is no input class"
        }
        incr ports
        set state [lindex $line 4]
        set members($class) [lsort -unique [concat [expr {[info exists members($class)] ? $members($class) : {}}] $name]]
        if {$state in {held untimed}} {
          set status($role,$mode,$name) $state
          continue
        }
        lassign [lrange $line 4 6] with without margin
        foreach value [list $with $without $margin] {
          if {![string is double -strict $value]} { error "$file: unreadable line: $line" }
        }
        set status($role,$mode,$name) timed
        set timed($role,$mode,$class) 1
        set key $role,$name
        if {![info exists worst($key)] || $margin > [lindex $worst($key) 0]} {
          set worst($key) [list $margin $with $without $mode]
        }
      }
      default { error "$file: unreadable line: $line" }
    }
  }
  close $stream
  if {$ports == 0} { error "$file holds no $check line" }
}
foreach role {slow fast} {
  if {[llength $modes($role)] == 0} { error "no $role corner among the files" }
}

# Every port timed somewhere its class is timed
set failed 0
foreach role {slow fast} {
  foreach class [lsort [array names members]] {
    foreach name $members($class) {
      if {[info exists worst($role,$name)]} continue
      set missing {}
      set held 1
      foreach mode $modes($role) {
        if {![info exists status($role,$mode,$name)]} {
          puts "FAIL $name: no line in $mode at $role"
          incr failed
          continue
        }
        if {$status($role,$mode,$name) eq "held"} continue
        set held 0
        if {[info exists timed($role,$mode,$class)]} { lappend missing $mode }
      }
      if {[llength $missing] > 0} {
        puts "FAIL $name ($class): no timed path at $role in [join $missing {, }], where $class is timed"
        incr failed
      } elseif {!$held} {
        puts "FAIL $name ($class): $class has no timed path at $role in any mode"
        incr failed
      } else {
        lappend constant($role) $name
      }
    }
  }
}

# Table, also to the log
set table {}
lappend table "Margin missing from the check arcs of the partition views (ns), worst port and mode"
lappend table "setup over [join [lsort -unique $modes(slow)] {, }] at slow, hold over [join [lsort -unique $modes(fast)] {, }] at fast"
lappend table [format "%-11s %5s  %-29s  %-29s" class ports "setup margin" "hold margin"]
foreach class [lsort [array names members]] {
  set line [format "%-11s %5d" $class [llength $members($class)]]
  foreach role {slow fast} {
    set best ""
    foreach name $members($class) {
      if {![info exists worst($role,$name)]} continue
      if {$best eq "" || [lindex $worst($role,$name) 0] > [lindex $best 0]} {
        set best [concat $worst($role,$name) $name]
      }
    }
    if {$best eq ""} {
      append line [format "  %-29s" held]
    } else {
      lassign $best margin with without mode name
      append line [format "  %.3f %-23s" $margin "$name, $mode"]
    }
  }
  lappend table [string trimright $line]
}
foreach role {slow fast} {
  if {[info exists constant($role)]} {
    lappend table "held constant in every mode at $role: [join $constant($role) {, }]"
  }
}
set report [open $env(MARGIN_OUTPUT)/view_margins.txt.part w]
puts $report [join $table \n]
puts [join $table \n]

# Per port
# The slacks count the input delays from the clock's edge at clk, not from the registers' mean
# arrival. They are not the partition's sign-off slacks, and only their difference is used.
puts $report ""
puts $report "Worst slack with the derates and without (ns), input delays from the edge at clk"
puts $report [format "%-24s %-11s %-5s %9s %9s %7s  %s" port class check derated plain margin mode]
foreach class [lsort [array names members]] {
  foreach name $members($class) {
    foreach role {slow fast} check {setup hold} {
      if {![info exists worst($role,$name)]} continue
      lassign $worst($role,$name) margin with without mode
      puts $report [format "%-24s %-11s %-5s %9.4f %9.4f %7.4f  %s" $name $class $check $with $without $margin $mode]
    }
  }
}
close $report

if {$failed > 0} {
  file delete $env(MARGIN_OUTPUT)/view_margins.txt.part
  puts "view margins: FAIL, $failed ports"
  exit 1
}
file rename -force $env(MARGIN_OUTPUT)/view_margins.txt.part $env(MARGIN_OUTPUT)/view_margins.txt
