# Slack figures of the flat timing runs against a bound
# Usage: tclsh scripts/top_flat_slack.tcl BOUND_NS FIGURE[,FIGURE...] SUMMARY...

lassign $argv bound figures
set summaries [lrange $argv 2 end]
set failures 0
if {![llength $summaries]} {
  puts "FAIL  no flat timing summary given"
  exit 1
}
foreach summary $summaries {
  foreach figure [split $figures ,] {
    set found ""
    if {[file exists $summary]} {
      set file [open $summary]
      foreach line [split [read $file] \n] {
        if {[lindex $line 2] eq $figure} { set found $line }
      }
      close $file
    }
    if {$found eq ""} {
      puts "FAIL  $summary gives no $figure"
      incr failures
      continue
    }
    lassign $found mode corner name value
    set ok [expr {$value >= $bound}]
    puts [format "%s  %-6s %-16s %-10s %8.3f ns, at least %.3f" [expr {$ok ? "pass" : "FAIL"}] $mode $corner $name $value $bound]
    if {!$ok} { incr failures }
  }
}
exit [expr {$failures > 0}]
