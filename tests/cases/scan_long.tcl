# Partition whose chain of scan_in[0] is too long by ten flops: the first flops of the chain of
# scan_in[1] are moved to its end
source [file dirname [info script]]/chains.tcl
read_db $::env(CASE_ODB)

set first [chain_flops scan_in\[0\]]
set second [chain_flops scan_in\[1\]]
set moved [expr {460 - [llength $first]}]
set last_net [[[lindex $first end] findITerm Q] getNet]
set moved_net [[[lindex $second [expr {$moved - 1}]] findITerm Q] getNet]
set second_in [[[lindex $second 0] findITerm SCD] getNet]

# scan_out[0] follows the last moved flop
set out_pin [output_buffer_pin $last_net scan_out\[0\]]
reconnect $out_pin $moved_net
reconnect [[lindex $second 0] findITerm SCD] $last_net
reconnect [[lindex $second $moved] findITerm SCD] $second_in
puts "scan_in\[0\] chain now [expr {[llength $first] + $moved}] flops, scan_in\[1\] chain [expr {[llength $second] - $moved}]"

write_db $::env(CASE_OUTPUT)
