# Scan chains stitched by location
# The scan flops are cut into one horizontal slice per chain, equal in count, and each slice is
# threaded in rows 30 um high, west to east and back. The slices take the scan pins in the order
# that the pins stand on the west edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

# Chains by scan_in pin height
set pairs {}
foreach in_name $::env(SCAN_IN_PORTS) out_name $::env(SCAN_OUT_PORTS) {
  set in_port [$block findBTerm $in_name]
  set out_port [$block findBTerm $out_name]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 910 "scan port $in_name or $out_name not found"
  }
  lassign [$in_port getFirstPinLocation] found x y
  lappend pairs [list $in_port $out_port $y]
}
set pairs [lsort -integer -index 2 $pairs]
set chains [llength $pairs]
if {$count / double($chains) > $::env(SCAN_MAX_LENGTH)} {
  utl::warn FLW 911 "$count scan flops in $chains chains exceed $::env(SCAN_MAX_LENGTH) a chain"
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return [$pin getNet]
}

# The net that an input port drives, behind its port buffer if it has one
proc input_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
      return [[[$load getInst] findITerm X] getNet]
    }
  }

  # A scan input that the RTL leaves unread gets no port buffer from the flow, which buffers
  # ports before the chains exist, so the chain starts behind one of its own.
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
  set chain_net [odb::dbNet_create [ord::get_db_block] ${name}_chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $chain_net
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $chain_net
}

# Drive an output port from a net, through its port buffer or a new one
# The tie cell that held the port low in the RTL goes away.
proc drive_output {port net near} {
  set block [ord::get_db_block]
  set port_net [$port getNet]
  set driver ""
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL"} { remove_tie $old }
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    # A bracket in the instance name keeps signoff's extraction from matching the instance.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] \
      "[string map {[ _ ] {}} [$port getName]]_buffer"]
    [$buffer findITerm X] connect $port_net
    lassign [$near getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }
  $input connect $net
}

proc remove_tie {net} {
  set pins [$net getITerms]
  if {[llength $pins] != 1 || [llength [$net getBTerms]] != 0} return
  set tie [[lindex $pins 0] getInst]
  if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Threading
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
set row_pitch [expr {30 * $dbu}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set bottom [lindex $slice 0 2]
  set last_row [expr {([lindex $slice end 2] - $bottom) / $row_pitch}]
  set rows {}
  # The last row runs east to west, so that the chain ends beside the scan pins on the west edge.
  # Ended on the east side, the scan output crossed the partition and took 1.6 ns after the
  # mean clock arrival against the 0.88 ns that its budget leaves (run 54).
  foreach flop $slice {
    lassign $flop inst x y
    set row [expr {($y - $bottom) / $row_pitch}]
    lappend rows [list $inst [expr {($last_row - $row) % 2 ? $x : -$x}] $row]
  }
  set order {}
  foreach flop [lsort -integer -index 2 [lsort -integer -index 1 $rows]] { lappend order [lindex $flop 0] }

  # A synchronizer's first stage must not end a chain
  set last [lindex $order end]
  foreach pattern $not_last {
    if {[string match $pattern [$last getName]] && [llength $order] > 1} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
      break
    }
  }

  lassign [lindex $pairs $chain] in_port out_port
  set net [input_net $in_port]
  foreach inst $order {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
    set net [output_net $inst]
  }
  drive_output $out_port $net [lindex $order end]

  puts $report "chain $chain [$in_port getName] [$out_port getName] [llength $order]"
  foreach inst $order { puts $report "  [$inst getName]" }
  puts [format "Scan chain %d: %s to %s, %d flops" $chain [$in_port getName] [$out_port getName] [llength $order]]
}
close $report

# New buffers on the supply nets
global_connect
