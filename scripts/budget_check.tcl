# Top's side of each partition port class and placement against the partition's budgets
# Usage: tclsh scripts/budget_check.tcl BUDGETS.sdc MODE.CORNER.budgets ...
# The latest figures at the slow corner meet the maximum budgets, the earliest at the fast corner
# the minimum budgets, in every mode. A class that no mode times at a corner fails.

lassign $argv budget_file
set files [lrange $argv 1 end]
if {$budget_file eq "" || [llength $files] == 0} { error "usage: budget_check.tcl BUDGETS.sdc MODE.CORNER.budgets ..." }
source $budget_file
set placements {u_port0 u_port1 u_port2 u_port3}
set corners {}

foreach file $files {
  if {![regexp {([a-z]+)\.([a-z]+)_[^.]+\.budgets$} [file tail $file] -> mode role]} {
    error "$file: no mode and corner in the name"
  }
  if {$role ni {slow fast}} { error "$file: corner $role is neither slow nor fast" }
  lappend corners $role
  set stream [open $file]
  set lines 0
  while {[gets $stream line] >= 0} {
    incr lines
    switch -- [lindex $line 0] {
      mean {
        lassign $line - group clock time count
        set mean($mode,$role,$group) $time
      }
      clock_pin {
        lassign $line - partition early late
        set clock_pin($mode,$role,$partition) [list $early $late]
      }
      port {
        lassign $line - partition class port latest earliest
        if {![info exists port_budget($class)]} { error "$file: class $class has no budget" }
        if {$role eq "slow"} {
          set figure $latest
          set worse >
        } else {
          set figure $earliest
          set worse <
        }
        if {$figure eq "untimed"} continue
        if {![string is double -strict $figure]} { error "$file: unreadable line: $line" }
        set key $class,$partition,$role
        if {![info exists worst($key)] || [expr "$figure $worse [lindex $worst($key) 0]"]} {
          set worst($key) [list $figure $port $mode]
        }
      }
      default { error "$file: unreadable line: $line" }
    }
  }
  close $stream
  if {$lines == 0} { error "$file is empty" }
}
foreach role {slow fast} {
  if {$role ni $corners} { error "no $role corner among the files" }
}

# Register means and partition clock pins
puts "clock arrivals (ns): mode corner, top register mean, then each partition's clk pin (earliest..latest) and register mean"
foreach key [lsort [array names mean *,top]] {
  lassign [split $key ,] mode role
  set line [format "  %-5s %-4s top %.3f" $mode $role $mean($key)]
  foreach partition $placements {
    lassign $clock_pin($mode,$role,$partition) early late
    append line [format "  %s %.3f..%.3f %.3f" $partition $early $late $mean($mode,$role,$partition)]
  }
  puts $line
}

# Budgets
set failed 0
puts [format "%-12s %-8s %7s %7s %7s  %s" class place "budget" "used" margin "worst port, mode"]
foreach class [lsort [array names port_budget]] {
  lassign $port_budget($class) budget_min budget_max
  foreach partition $placements {
    foreach role {slow fast} {
      set key $class,$partition,$role
      if {![info exists worst($key)]} {
        puts [format "%-12s %-8s %s: FAIL, no mode times this class" $class $partition $role]
        incr failed
        continue
      }
      lassign $worst($key) figure port mode
      if {$role eq "slow"} {
        set budget $budget_max
        set margin [expr {$budget_max - $figure}]
      } else {
        set budget $budget_min
        set margin [expr {$figure - $budget_min}]
      }
      set verdict [expr {$margin < 0 ? "FAIL" : ""}]
      if {$margin < 0} { incr failed }
      puts [format "%-12s %-8s %7.3f %7.3f %7.3f  %s, %s %s %s" $class $partition $budget $figure $margin $port $mode $role $verdict]
    }
  }
}
if {$failed} {
  puts "BUDGET CHECK FAIL: $failed class and placement figures over their budgets"
  exit 1
}
puts "BUDGET CHECK PASS: every class in every placement within the partition's budgets"
