# SRAM clock pins off the clock before the tree
# The tree builder gives macros a tree of their own, which clocked the SRAMs up to 0.4 ns after
# their read registers. Their clock pins are left out of the tree here and joined to the
# register tree afterwards (port_post_cts.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq $clock_net} {
      $pin disconnect
      puts "Clock pin [$inst getName]/[[$pin getMTerm] getName] taken off the clock"
    }
  }
}
