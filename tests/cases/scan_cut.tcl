# Partition with the chain of scan_in[2] cut: flop 200 takes its scan input from an undriven net
source [file dirname [info script]]/chains.tcl
read_db $::env(CASE_ODB)

set flop [lindex [chain_flops scan_in\[2\]] 199]
reconnect [$flop findITerm SCD] [odb::dbNet_create [ord::get_db_block] cut_scan_input]
puts "cut before [$flop getName]"

write_db $::env(CASE_OUTPUT)
