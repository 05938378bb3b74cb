# Setup repair on the placed netlist, ahead of legalization
# Hold waits for the clock tree, which the repair after the tree handles.
estimate_parasitics -placement
repair_timing_helper -setup

# repair_timing can string dozens of rebuffer cells on a side path and then give up on it. Every
# rebuffer cell that drives another one comes out again with the one it drives, and a second pass
# sizes and swaps pins without new buffers.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [file tail [$inst getName]]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    set next [$load getInst]
    if {$next ne $inst && [string match rebuffer* [file tail [$next getName]]]} {
      lappend chained [$inst getName] [$next getName]
    }
  }
}
set chained [lsort -unique $chained]
if {[llength $chained]} {
  puts "Removing [llength $chained] chained rebuffer cells"
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence "sizeup,swap"
}
