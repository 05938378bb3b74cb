# Partition with the scan enable of flop 100 of scan_in[3]'s chain tied low: the chain still
# connects, but that flop captures its data input while the others shift
source [file dirname [info script]]/chains.tcl
read_db $::env(CASE_ODB)

set flop [lindex [chain_flops scan_in\[3\]] 99]
reconnect [$flop findITerm SCE] [tie_net sg13g2_tielo stuck_scan_enable]
puts "scan enable tied low on [$flop getName]"

write_db $::env(CASE_OUTPUT)
