# Chain walking and tie cells for the damaged test inputs

# The scan input that a net reaches, through buffers
proc scan_load {net} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {$name eq "SCD"} { return $pin }
    if {$name eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm X] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Flops of the chain that starts at a scan_in pin, in shift order
proc chain_flops {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  while {[set pin [scan_load $net]] ne ""} {
    set inst [$pin getInst]
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  return $flops
}

# The flop behind an output pin, through buffers
proc output_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[$inst findITerm Q] ne "NULL"} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

# The buffer input on a net that drives an output pin, through any further buffers
proc reaches_port {net bterm} {
  if {[lsearch [$net getBTerms] $bterm] >= 0} { return 1 }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set buffer [$pin getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    if {[reaches_port [[$buffer findITerm X] getNet] $bterm]} { return 1 }
  }
  return 0
}

proc output_buffer_pin {net port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set buffer [$pin getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    if {[reaches_port [[$buffer findITerm X] getNet] $bterm]} { return $pin }
  }
  error "no buffer from [$net getName] to $port"
}

# A new net held by a tie cell (sg13g2_tielo or sg13g2_tiehi)
proc tie_net {master name} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tie]
  set net [odb::dbNet_create $block $name]
  set pin [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
  [$cell findITerm $pin] connect $net
  return $net
}

proc reconnect {pin net} {
  $pin disconnect
  $pin connect $net
}
