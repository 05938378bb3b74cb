# Partition whose way 2 SRAM takes BIST write data bit 5 stuck at 0, as a faulty cell column would read
source [file dirname [info script]]/chains.tcl
read_db $::env(CASE_ODB)

set sram [[ord::get_db_block] findInst u_way2/g_way.u_macro]
reconnect [$sram findITerm A_BIST_DIN\[5\]] [tie_net sg13g2_tielo stuck_bist_data]
puts "A_BIST_DIN\[5\] of [$sram getName] tied low"

write_db $::env(CASE_OUTPUT)
