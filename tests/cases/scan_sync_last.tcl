# Top whose chain with the reset synchronizer's first stage is rethreaded to end on that stage
source [file dirname [info script]]/chains.tcl
read_db $::env(CASE_ODB)

set block [ord::get_db_block]
set stage [$block findInst {u_reset_sync/stage1$_DFF_P_}]
foreach port {scan_in[24] scan_in[25] scan_in[26] scan_in[27]} {
  set flops [chain_flops $port]
  set position [lsearch $flops $stage]
  if {$position >= 0} break
}
if {$position < 1 || $position == [llength $flops] - 1} { error "first stage not inside a top chain" }
set out_port [string map {scan_in scan_out} $port]

set before_net [[[lindex $flops [expr {$position - 1}]] findITerm Q] getNet]
set last_net [[[lindex $flops end] findITerm Q] getNet]
set out_pin [output_buffer_pin $last_net $out_port]
reconnect [[lindex $flops [expr {$position + 1}]] findITerm SCD] $before_net
reconnect [$stage findITerm SCD] $last_net
reconnect $out_pin [[$stage findITerm Q] getNet]
puts "[$stage getName] moved from flop [expr {$position + 1}] to the end of the chain of $port"

write_db $::env(CASE_OUTPUT)
