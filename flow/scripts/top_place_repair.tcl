# Top placement repair, then the fill bus's repeaters sized as a bus
# The partitions' fill inputs have a budget of 3.3 ns after the registers' mean clock arrival
# (sdc/fra_port/fill.sdc), and each partition closes its own paths against it. The top times the
# fill bus against the partition's view, which carries no derate and comes from the flow's
# nominal extraction: in the trial on run 43's base (commit 9169b59) the top read
# u_flash_port/fill_line[10] into u_port0 at +0.301 ns, while flat timing read the same path into
# u_port0's request table at -0.036 ns. There the fill bus reached u_port0 3.37 ns after the mean,
# over its budget, through four placement repeaters of sg13g2_buf_2 and _4 (2.45 ns, slews up to
# 0.61 ns) on 1.7 mm. The top's timing repair saw no reason to touch them. Every buffer on a net
# between the fill registers and a partition's fill input therefore takes at least sg13g2_buf_8.
source flow/scripts/place_repair.tcl

set block [ord::get_db_block]
set bus_cell [[ord::get_db] findMaster sg13g2_buf_8]
set small {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set sized 0
set visited {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "fra_port"} continue
  foreach pin [$partition getITerms] {
    if {![string match fill_* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
      dict set visited [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master]} break
      if {$master in $small} {
        $inst swapMaster $bus_cell
        incr sized
      }
      set net [[$inst findITerm A] getNet]
    }
  }
}
puts "Fill bus: $sized repeaters sized to sg13g2_buf_8"
estimate_parasitics -placement
report_worst_slack -max
