# Top whose link_ready flop has lost its reset and holds its own value, so it stays unknown
source [file dirname [info script]]/chains.tcl
read_db $::env(CASE_ODB)

set flop [output_flop link_ready]
reconnect [$flop findITerm RESET_B] [tie_net sg13g2_tiehi lost_reset]
reconnect [$flop findITerm D] [[$flop findITerm Q] getNet]
puts "reset removed from [$flop getName], which now holds its value"

write_db $::env(CASE_OUTPUT)
