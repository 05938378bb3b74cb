# ECO on a finished level against sign-off's extracted parasitics
# The flow's estimates and sign-off's extraction still differ on the long nets over the SRAM
# columns and on the tree's upper nets, so the last slew, setup and hold misses are repaired
# here with the slow and fast corners' parasitics from sign-off's own extraction. Only nets
# whose pins changed or moved lose their wires, and the router routes just those.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1

# Sign-off's extraction writes '|' between hierarchy levels, and with that divider the timer
# matched none of the clock tree's nets and buffers whose names hold an escaped '/' (1,000 and
# more STA-1650, 427 drivers unannotated on run 39's base), so the gated trees had no wire load
# up to run 38. A copy that names '/' as the divider matches every net (the design is flat).
foreach corner {slow fast} {
  set spef [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
  set copy $::env(OBJECTS_DIR)/eco_$corner.spef
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regsub -line {^\*DIVIDER \|$} $text {*DIVIDER /} text]} {
    error "eco: $spef has no '*DIVIDER |' line"
  }
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  unset text
  log_cmd read_spef -corner $corner $copy
}
report_parasitic_annotation

# The input and output delays count from the mean clock arrival at the registers, which the SDC
# finds when it is read, so it is read after the parasitics, as sign-off does. Read before them
# (up to run 39's first rounds), the reference came 47 ps early and the rounds saw setup 0.05 ns
# better than sign-off.
log_cmd source $::env(FLOW_SDC)
puts "Before the ECO, on sign-off's parasitics:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators -digits 3 > $::env(REPORTS_DIR)/eco_slew_before.rpt

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# Gates that break the antenna rule in the database as it comes in
set antenna_gates {}
if {"antennagates" in $::env(ECO_REPAIRS)} {
  set report $::env(REPORTS_DIR)/eco_antennas_before.log
  check_antennas -report_file $report
  set in [open $report]
  set net_name ""
  set pin_name ""
  foreach line [split [read $in] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match *VIOLATED* $line] && $pin_name ne ""} {
      if {[lsearch -exact $antenna_gates [list $net_name $pin_name]] < 0} {
        lappend antenna_gates [list $net_name $pin_name]
      }
    }
  }
  close $in
  puts "[llength $antenna_gates] gate pins break the antenna rule before the ECO"
}

remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set ::global_route_top TopMetal1
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repairs named in ECO_REPAIRS, in this order. A first round with design, hold and setup (on run
# 28) cleared hold but rerouted the resized drivers' long nets around the columns, and setup fell
# from -1.29 to -2.23 ns, so a round repairs little at a time. Hold buffers stand at their
# endpoints, and only short nets change.
if {"design" in $::env(ECO_REPAIRS)} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}

# The flow's hold repair leaves its delay cells beside the driver, and an SRAM data input then sees
# the weak output of sg13g2_dlygate4sd3_1 through 240 um of wire: u_way3's A_DIN[21] read 0.692
# ns of slew against 0.595 ns on run 66's eco2, and a round of repair_design after the last round
# added buffers and made three pins worse (run 65). A hold cell that drives only macro inputs
# more than 50 um away moves to the centre of its loads, so that the stronger driver before it
# takes the long wire.
if {"holdmove" in $::env(ECO_REPAIRS)} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    set loads {}
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal]} { lappend loads $pin }
    }
    if {![llength $loads]} continue
    set sum_x 0
    set sum_y 0
    set macros 1
    foreach pin $loads {
      if {![[[$pin getInst] getMaster] isBlock]} { set macros 0 }
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    if {!$macros} continue
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    lassign [[$inst findITerm X] getAvgXY] found from_x from_y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$distance <= 50 * $dbu} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict unset masters [$inst getName]
    incr moved
    puts [format "holdmove: %s moved %.0f um to its %d macro loads" [$inst getName] [expr {double($distance) / $dbu}] [llength $loads]]
  }
  puts "holdmove: $moved hold cells moved to their macro loads"
}

# The flow's setup repair can string buffers of the smallest size one after another, 60 of them
# in run 34, one chain of twenty (2.4 ns) on an input's path into a line buffer. A rebuffer cell
# that is the only load of another rebuffer cell is taken out, and its loads move to its input.
if {"unchain" in $::env(ECO_REPAIRS)} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match *rebuffer* [[$driver getInst] getName]]} continue
    set loads [lmap pin [$input getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads] != 1 || [llength [$output getBTerms]]} continue
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "Removed $removed buffers from chains of rebuffer cells"
}

# A buffer that is the only load of another buffer, with both close together, adds its own delay
# and nothing else: on run 39's fill path into the prefetch line two such single-drive buffers
# took 0.30 ns. On paths within ECO_SKEW_MARGIN of failing, the second buffer of such a pair is
# taken out when the pair and the loads of the second lie within 60 um, and its loads move to the
# first buffer's output. Sizing later in the round judges the first buffer's new load.
if {"debuffer" in $::env(ECO_REPAIRS)} {
  set reach [expr {60 * [$block getDbUnitsPerMicron]}]
  set path_pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $::env(ECO_SKEW_MARGIN)] {
    lappend path_pins {*}[lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
  }
  set candidates {}
  foreach name [lsort -unique $path_pins] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm isOutputSignal]} { lappend candidates [[$iterm getInst] getName] }
  }
  set removed 0
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
    if {[$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads [lmap pin [$input getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads] != 1 || [llength [$input getBTerms]]} continue
    lassign [$driver getAvgXY] found x0 y0
    set xs [list $x0]
    set ys [list $y0]
    foreach pin [$output getITerms] {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $reach} continue
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $input
      }
    }
    puts "debuffer: $name taken out behind [[$driver getInst] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "Removed $removed buffers behind single-load buffers"
  report_worst_slack -max
}

# The partition's last setup misses run from AHB and fill inputs, which count from the mean clock
# arrival (1.53 ns at slow), into registers of the request table and line buffers clocked 0.2 ns
# before it. Sizing reached -0.013 ns in the round and rerouting lost the rest (run 39). Such a
# register whose own output paths keep 0.4 ns gets its clock through one more buffer of the tree's
# cell, shared by the registers of one leaf net, so it takes the clock about 0.1 ns later. Hold on
# its input is repaired after it. In run 39 only registers failing at the round's start were
# taken, and seven that met by 0.03 to 0.05 ns failed at sign-off after the round; registers
# within ECO_SKEW_MARGIN of failing are taken now.
# At 420 rows (run 43) the one miss was ahb_haddr[3] into the enable of the slave's read-data
# clock gate, whose clock pin hangs 0.99 ns before the registers' mean arrival, since the gate
# heads a three-level tree of its own (-0.141 ns at eco2's start, -0.095 ns after sizing, -0.116
# ns at sign-off). A clock gate whose enable path fails this way is taken like a register: its
# gated registers must keep 0.4 ns on their output paths, and 0.1 ns of hold on their inputs,
# since the last round repairs no hold.
proc gated_registers {cell} {
  # registers behind a clock gate's output, through the buffers of its tree
  set found {}
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set next [$load instance]
      if {[string match sg13g2_buf_* [get_property $next ref_name]]} {
        lappend pins {*}[get_pins -of_objects $next -filter "direction == output"]
      } else {
        lappend found $next
      }
    }
  }
  return $found
}
if {"skew" in $::env(ECO_REPAIRS)} {
  set skewed {}
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $::env(ECO_SKEW_MARGIN)] {
    if {[[get_property $path startpoint] is_top_level_port]} { lappend ends [$path pin] }
  }
  foreach end $ends {
    if {[get_property $end direction] ne "input"} continue
    set cell [$end instance]
    set inst [sta::sta_to_db_inst $cell]
    set hold_slack 1e9
    if {[get_property $end lib_pin_name] eq "D"} {
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
    } elseif {[get_property $end lib_pin_name] eq "GATE" && [$inst findITerm GCLK] ne "NULL"} {
      set outputs {}
      foreach register [gated_registers $cell] {
        set pins [get_pins -of_objects $register]
        lappend outputs {*}[lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
        foreach pin $pins {
          if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {CLK SCE}} {
            set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
          }
        }
      }
      if {![llength $outputs]} {
        puts "skew: [$inst getName] left, no gated registers"
        continue
      }
    } else {
      continue
    }
    set output_slack [tcl::mathfunc::min 1e9 {*}[lmap pin $outputs { get_property $pin slack_max }]]
    if {$output_slack < 0.4 || $hold_slack < 0.1} {
      puts "skew: [$inst getName] left, output slack [format %.3f $output_slack] ns, hold [format %.3f $hold_slack] ns"
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      puts "skew: [$inst getName] left, no clock pin"
      continue
    }
    dict lappend skewed [[$clock_pin getNet] getName] $clock_pin
  }
  set skew_buffers 0
  dict for {leaf pins} $skewed {
    set net [$block findNet $leaf]
    set master [[[$net getFirstOutput] getInst] getMaster]
    # an earlier round's names are taken
    while {[$block findInst "clkbuf_skew_[incr skew_buffers]"] ne "NULL" ||
           [$block findNet "clknet_skew_$skew_buffers"] ne "NULL"} {}
    set skew_buffer [odb::dbInst_create $block $master "clkbuf_skew_$skew_buffers"]
    set skew_net [odb::dbNet_create $block "clknet_skew_$skew_buffers"]
    $skew_net setSigType CLOCK
    [$skew_buffer findITerm A] connect $net
    [$skew_buffer findITerm X] connect $skew_net
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      $pin disconnect
      $pin connect $skew_net
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $skew_buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $skew_buffer setPlacementStatus PLACED
    puts "skew: clkbuf_skew_$skew_buffers on $leaf clocks [llength $pins] registers"
  }
  report_worst_slack -max
}

# In shift, scan_clk reaches the clock mux from its west pin over 1.8 mm through the input buffer
# and three repeaters of the placement's slew repair (sg13g2_buf_2 and _4, 0.63 ns at fast in run
# 46). Sign-off times an input from a register's clock pin and the partition's clock pin behind it
# with the early and the late derate on that common path, which took 0.067 ns from hold at
# ahb3_htrans[0] into u_port3 in shift (-0.0005 ns) against func, where clk enters beside the mux.
# The flow's SDC has no scan_clk, so the flow never sized that path as a clock. Each buffer from
# the pin to the mux takes the tree's cell, which shortens the path and so its derated spread.
if {"scanclock" in $::env(ECO_REPAIRS)} {
  set tree_cell [[ord::get_db] findMaster sg13g2_buf_16]
  set net [[$block findBTerm scan_clk] getNet]
  set sized 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
        puts "scanclock: [$inst getName] [[$inst getMaster] getName] to sg13g2_buf_16"
        $inst swapMaster $tree_cell
        incr sized
      }
      set next [[$inst findITerm X] getNet]
    }
    set net $next
  }
  puts "scanclock: $sized buffers on scan_clk's path sized to the tree's cell"
}

# The four partitions are the same block, but the top's tree reaches their clk pins at different
# times: at slow 1.356 ns for u_port1 against 1.412 to 1.495 ns for the others in the trial on
# run 43's base. Every AHB input counts from the block's mean arrival and passes straight into its
# partition, which closes it against the same 3.3 ns, so the earliest partition loses the most.
# Flat timing missed by 0.008 ns there, on ahb1_haddr[17] into u_port1's line buffers. A partition
# whose pin comes more than 0.05 ns before the mean of the four gets one more buffer of the tree's
# cell in front of its pin.
if {"feeds" in $::env(ECO_REPAIRS)} {
  set dbu [$block getDbUnitsPerMicron]
  set arrivals {}
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "fra_port"} continue
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$partition getName]/clk] vertices] 0] rise]
    dict set arrivals [$partition getName] [expr {[dict get $times clk slow] * 1e9}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  dict for {name arrival} $arrivals {
    if {$arrival >= $mean - 0.05} {
      puts [format "feeds: %s clk at %.3f ns, mean of the partitions %.3f ns" $name $arrival $mean]
      continue
    }
    set partition [$block findInst $name]
    set pin [$partition findITerm clk]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_clock_balance]
    set net [odb::dbNet_create $block ${name}_clock_balance_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm X] connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x [expr {[[$partition getBBox] yMin] - 10 * $dbu}]
    $buffer setPlacementStatus PLACED
    puts [format "feeds: %s clk at %.3f ns, mean of the partitions %.3f ns, one more buffer" $name $arrival $mean]
  }
}

# Sign-off allows a port register 0.5 ns around the mean clock arrival at slow, midway between
# the early and late arrival. In run 46 four MBIST pass registers by the west pins stood 0.534 ns
# after the mean (3.178 ns against 2.644 ns): the tree builder hung them on a leaf of its east
# half, and a 1 mm wire runs from there to the first buffer of their chain (a slew repair buffer,
# then the first round's halfway buffer). A port register more than ECO_PORT_SKEW ns after the
# mean has the buffer at the head of that wire taken up the tree: its input moves to the net
# that feeds the tree buffer driving it, when that net's driver stands as close to it (within
# 50 um more) and drives fewer than 8 loads, so the wire stays as long and the path loses one
# buffer. Arrivals are sign-off's, from the same midway measure at slow. Every register behind
# the moved buffer must keep 0.3 ns of setup on its inputs beyond the estimated gain, since it is
# clocked earlier; hold on its outputs' paths is repaired after it in the same round.
if {"portskew" in $::env(ECO_REPAIRS)} {
  proc slow_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [expr {[dict get $times clk slow] * 1e9}]
  }
  set mean [mean_clock_arrival clk slow]
  set dbu [$block getDbUnitsPerMicron]
  # registers on a port's net, or behind buffers on it
  set ports {}
  foreach port [$block getBTerms] {
    if {[$port getNet] eq "NULL" || [[$port getNet] getSigType] ne "SIGNAL"} continue
    set nets [get_nets -quiet [[$port getNet] getName]]
    set direction [expr {[$port getIoType] eq "INPUT" ? "input" : "output"}]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
        set cell [$pin instance]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
          set other [expr {$direction eq "input" ? "output" : "input"}]
          lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == $other"]]
        } elseif {[get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
          dict set ports [get_full_name $cell] $cell
        }
      }
    }
  }
  set ports [dict values $ports]
  set moved {}
  foreach cell $ports {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    set arrival [slow_arrival $clock_pin]
    if {$arrival <= $mean + $::env(ECO_PORT_SKEW)} continue
    set name [get_full_name $cell]
    # up the chain from the register to the first buffer whose driver's input net lies as close
    set inst [sta::sta_to_db_inst $cell]
    set buffer [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set done 0
    while {!$done && [string match sg13g2_buf* [[$buffer getMaster] getName]]} {
      set input [$buffer findITerm A]
      set upper [[[$input getNet] getFirstOutput] getInst]
      if {$upper eq "NULL" || ![string match sg13g2_buf* [[$upper getMaster] getName]]} break
      set feed [[$upper findITerm A] getNet]
      set feeder [$feed getFirstOutput]
      if {$feeder eq "NULL" || [dict exists $moved [$buffer getName]]} break
      lassign [$buffer getLocation] bx by
      lassign [$upper getLocation] ux uy
      lassign [[$feeder getInst] getLocation] fx fy
      set loads 0
      foreach pin [$feed getITerms] { if {[$pin isInputSignal]} { incr loads } }
      set now [expr {abs($bx - $ux) + abs($by - $uy)}]
      set then [expr {abs($bx - $fx) + abs($by - $fy)}]
      if {$now > 300 * $dbu && $then <= $now + 50 * $dbu && $loads < 8} {
        set gain [expr {[slow_arrival [get_full_name [get_pins -of_objects [get_cells [$upper getName]] -filter "direction == output"]]] - \
                        [slow_arrival [get_full_name [get_pins -of_objects [get_cells [[$feeder getInst] getName]] -filter "direction == output"]]]}]
        # setup of every register behind the buffer
        set setup 1e9
        set hold 1e9
        set nets [list [[$buffer findITerm X] getNet]]
        while {[llength $nets]} {
          set nets [lassign $nets net]
          foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set load [$pin getInst]
            if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
              lappend nets [[$load findITerm X] getNet]
              continue
            }
            set load_cell [get_cells [string map {\\ {}} [$load getName]]]
            foreach load_pin [get_pins -of_objects $load_cell] {
              if {[get_property $load_pin direction] eq "output"} {
                set hold [expr {min($hold, [get_property $load_pin slack_min])}]
              } elseif {[get_property $load_pin lib_pin_name] ne "CLK"} {
                set setup [expr {min($setup, [get_property $load_pin slack_max])}]
              }
            }
          }
        }
        if {$setup < 0.3 + $gain} {
          puts [format "portskew: %s at %.3f ns (mean %.3f) left, setup behind %s %.3f ns" $name $arrival $mean [$buffer getName] $setup]
          break
        }
        $input disconnect
        $input connect $feed
        dict set moved [$buffer getName] 1
        puts [format "portskew: %s at %.3f ns (mean %.3f): %s moved from %s to %s, %.0f um, about %.3f ns earlier; setup %.3f, hold %.3f ns behind it" \
          $name $arrival $mean [$buffer getName] [$upper getName] [$feed getName] [expr {double($then) / $dbu}] $gain $setup $hold]
        set done 1
      } else {
        set buffer $upper
      }
    }
    if {!$done && ![dict exists $moved [$buffer getName]]} {
      puts [format "portskew: %s at %.3f ns (mean %.3f) left, no buffer to take up" $name $arrival $mean]
    }
  }
}

# In run 60 the top's repair after global routing left five signal buffers (wire and load_slew
# buffers on request lines from the partitions into the arbiter) over IHP's fanout limit of 8, up to
# 12 gate loads besides the antenna diodes, and sign-off failed the top on fanout. A signal buffer
# with more than 8 loads that are not diodes keeps the 8 westmost, and copies of it on the same
# input net take the rest, 8 each, placed at the centre of their loads. The diodes stay on the
# buffer's own net. Timing repair and legalization in the round come after.
if {"sigfanout" in $::env(ECO_REPAIRS)} {
  set split {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} continue
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$input getNet] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [string match *antenna* [[[$pin getInst] getMaster] getName]]} continue
      lappend loads [list [lindex [$pin getAvgXY] 1] $pin]
    }
    if {[llength $loads] > 8} { lappend split [list $inst [lsort -integer -index 0 $loads]] }
  }
  set copies 0
  foreach entry $split {
    lassign $entry inst loads
    set input [[$inst findITerm A] getNet]
    for {set first 8} {$first < [llength $loads]} {incr first 8} {
      set copy [odb::dbInst_create $block [$inst getMaster] "sigbuf_copy_[incr copies]"]
      set copy_net [odb::dbNet_create $block "signet_copy_$copies"]
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      set sum_x 0
      set sum_y 0
      set group [lrange $loads $first [expr {$first + 7}]]
      foreach load $group {
        set pin [lindex $load 1]
        $pin disconnect
        $pin connect $copy_net
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
    }
    puts "sigfanout: [$inst getName] ([[$inst getMaster] getName]): [llength $loads] loads, copies up to sigbuf_copy_$copies"
  }
  puts "sigfanout: [llength $split] buffers over 8 loads, $copies copies"
}

# Setup is repaired by sizing alone: rebuffering reads the incremental global routes, which
# stopped it on a net with a route to one pin of two (RSZ-0074). Pin swaps are left out: a swapped
# pin no longer matches the parasitics read for its net, so the round judged them on wrong loads,
# and in run 39 the last round's swaps slowed a fill path's NOR4 by 0.05 ns once routed.
if {"setup" in $::env(ECO_REPAIRS)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence "sizeup" -verbose
}
if {"hold" in $::env(ECO_REPAIRS)} {
  source flow/scripts/top_hold.tcl
  repair_with_partition_inputs 1 repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Hold repair stopped on AHB inputs into u_port3 (RSZ-0064, run 35), and insert_buffer crashed on
# the second such pin. Each endpoint still short of hold gets a delay cell in front of it, while
# its setup slack stays above 0.3 ns. Partition inputs are left out, since their budgets have no
# room for a delay cell (flow/scripts/top_hold.tcl).
if {"holdpins" in $::env(ECO_REPAIRS)} {
  set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set delays 0
  set delay_index 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0] {
    lappend endpoints [get_full_name [$path pin]]
  }
  foreach name $endpoints {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < 0.3} {
      puts "hold at $name left: setup slack [format %.3f $setup] ns"
      continue
    }
    set load [$block findITerm $name]
    if {$load eq "NULL"} {
      puts "hold at $name left: not an instance pin"
      continue
    }
    if {[[[$load getInst] getMaster] getName] eq "fra_port"} {
      puts "hold at $name left: a partition input, repaired with buffers alone"
      continue
    }
    set net [$load getNet]
    while {[$block findInst "hold_delay_[incr delay_index]"] ne "NULL"} {}
    set delay [odb::dbInst_create $block $delay_cell "hold_delay_$delay_index"]
    set delay_net [odb::dbNet_create $block "hold_delay_net_$delay_index"]
    incr delays
    [$delay findITerm A] connect $net
    $load disconnect
    $load connect $delay_net
    [$delay findITerm X] connect $delay_net
    lassign [$load getAvgXY] found x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    puts "hold at $name: delay cell hold_delay_$delay_index, setup slack [format %.3f $setup] ns"
  }
  puts "Placed $delays delay cells in front of hold endpoints"
}

# The tree builder gave the root buffer of the HRDATA register's gated tree 16 loads (run 32),
# over IHP's fanout limit of 8. A tree buffer with more than 8 loads gets copies beside it on the
# same input net, and each copy takes up to 8 of the loads, nearest first in x.
if {"fanout" in $::env(ECO_REPAIRS)} {
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $input eq "NULL"} continue
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} { lappend loads [list [lindex [$pin getAvgXY] 1] $pin] }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    for {set first 8} {$first < [llength $loads]} {incr first 8} {
      set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_copy_[incr copies]"]
      set copy_net [odb::dbNet_create $block "clknet_copy_$copies"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      set sum_x 0
      set sum_y 0
      set group [lrange $loads $first [expr {$first + 7}]]
      foreach load $group {
        set pin [lindex $load 1]
        $pin disconnect
        $pin connect $copy_net
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
    }
    puts "[$inst getName]: [llength $loads] loads shared with copies up to clkbuf_copy_$copies"
  }
}

# At the top the MBIST pass registers stand by their west output pins, 1.5 mm from the tree buffer
# that clocks them, and their clock pins read 290 ps of slew (run 35). A net of the tree that
# clocks only registers, with loads more than 800 um from its driver, gets a buffer of the
# driver's cell halfway to them.
# In run 40 the tree builder hung four leaves of registers that stand east of the band's middle
# (flash port, arbiter, link) on its west half, 1.2 mm away: behind the halfway buffer the flash
# port's flash_addr[1] and flash_rd came 0.52 ns after the mean clock arrival, over sign-off's
# port skew of 0.5 ns, and flash_addr[8] read 164 ps of slew at typ. Loads over 800 um from the
# driver are therefore first grouped by place (100 um), and a group whose centroid has a compact
# leaf of the tree within 300 um (a net that clocks only registers, at most six, all within 300 um
# of its driver) is clocked from that leaf through a buffer of its own at the centroid, as the
# flow's local buffers are (top_clock.tcl). What is left gets the halfway buffer as before.
if {"clockwire" in $::env(ECO_REPAIRS)} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {800 * $dbu}]
  set near [expr {300 * $dbu}]
  set group_size [expr {100 * $dbu}]
  proc clock_leaf {net} {
    # the loads of a net of the tree that drives only registers, or {} if it drives anything else
    if {[$net getSigType] ne "CLOCK"} { return {} }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} { return {} }
    set loads {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_buf* [$master getName]]} { return {} }
      lappend loads $pin
    }
    return $loads
  }
  # compact leaves that may take one more load, before any change
  set compact {}
  foreach net [$block getNets] {
    set loads [clock_leaf $net]
    if {![llength $loads] || [llength $loads] > 6} continue
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set spread 0
    foreach pin $loads {
      lassign [$pin getAvgXY] found x y
      set spread [expr {max($spread, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$spread <= $near} { dict set compact [$net getName] [list $driver_x $driver_y [llength $loads]] }
  }
  set repeaters 0
  set local 0
  foreach net [$block getNets] {
    set loads [clock_leaf $net]
    if {![llength $loads]} continue
    set driver_inst [[$net getFirstOutput] getInst]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set far {}
    set kept {}
    foreach pin $loads {
      lassign [$pin getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $x $y $pin]
      } else {
        lappend kept $pin
      }
    }
    if {![llength $far]} continue
    set far [lsort -integer -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] first_x first_y
      set members {}
      set rest {}
      foreach sink $far {
        lassign $sink x y pin
        if {abs($x - $first_x) <= $group_size && abs($y - $first_y) <= $group_size} {
          lappend members $pin
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach pin $members {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set center_x [expr {$sum_x / [llength $members]}]
      set center_y [expr {$sum_y / [llength $members]}]
      set best ""
      set best_distance $near
      dict for {leaf entry} $compact {
        lassign $entry x y count
        if {$leaf eq [$net getName] || $count >= 7} continue
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance <= $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        lappend kept {*}$members
        continue
      }
      dict set compact $best [lreplace [dict get $compact $best] 2 2 [expr {[lindex [dict get $compact $best] 2] + 1}]]
      while {[$block findInst "clock_rehang_[incr local]"] ne "NULL" ||
             [$block findNet "clock_rehang_net_$local"] ne "NULL"} {}
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clock_rehang_$local"]
      set buffer_net [odb::dbNet_create $block "clock_rehang_net_$local"]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $best]
      [$buffer findITerm X] connect $buffer_net
      foreach pin $members {
        $pin disconnect
        $pin connect $buffer_net
      }
      $buffer setLocation $center_x $center_y
      $buffer setPlacementStatus PLACED
      puts [format "%s: %d loads %.0f um away hung on %s through clock_rehang_%d, %.0f um from its driver" \
        [$net getName] [llength $members] \
        [expr {double(abs($center_x - $driver_x) + abs($center_y - $driver_y)) / $dbu}] $best $local \
        [expr {double($best_distance) / $dbu}]]
    }
    if {![llength $kept]} {
      # the driver and the buffers above it that clocked nothing else go
      set dead $driver_inst
      while {1} {
        set input [[$dead findITerm A] getNet]
        puts "[$dead getName]: clocks nothing now, taken out"
        set output [[$dead findITerm X] getNet]
        odb::dbInst_destroy $dead
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        if {$input eq "NULL" || [llength [$input getBTerms]]} break
        set left 0
        foreach pin [$input getITerms] { if {[$pin isInputSignal]} { incr left } }
        set up [$input getFirstOutput]
        if {$left || $up eq "NULL" || ![string match sg13g2_buf* [[[$up getInst] getMaster] getName]]} break
        set dead [$up getInst]
      }
      continue
    }
    set sum_x 0
    set sum_y 0
    set far 0
    foreach pin $kept {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    while {[$block findInst "clock_repeater_[incr repeaters]"] ne "NULL" ||
           [$block findNet "clock_repeater_net_$repeaters"] ne "NULL"} {}
    set repeater [odb::dbInst_create $block [$driver_inst getMaster] "clock_repeater_$repeaters"]
    set repeater_net [odb::dbNet_create $block "clock_repeater_net_$repeaters"]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeater_net
    foreach pin $kept {
      $pin disconnect
      $pin connect $repeater_net
    }
    set center_x [expr {$sum_x / [llength $kept]}]
    set center_y [expr {$sum_y / [llength $kept]}]
    $repeater setLocation [expr {($driver_x + $center_x) / 2}] [expr {($driver_y + $center_y) / 2}]
    $repeater setPlacementStatus PLACED
    puts [format "%s: %d loads up to %.0f um away, repeater clock_repeater_%d halfway" \
      [$net getName] [llength $kept] [expr {double($far) / $dbu}] $repeaters]
  }
}

# A diode helps a gate only on the same piece of the lowest metal, and the router joined the
# diodes of port_mbist_pass[13] through Metal3 (run 49): its first gate, a repair buffer 15 um
# under the channel that the net comes down, had no free site beside it, and the diodes stood two
# to thirteen rows south. Each gate still breaking the rule moves into a free gap beside the
# nearest diode of its net, and both its nets are routed again.
if {[llength $antenna_gates]} {
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set blockages {}
  foreach blockage [$block getBlockages] { lappend blockages [$blockage getBBox] }
  proc gap_is_free {x_min x_max y_min y_max skip} {
    upvar blockages blockages
    foreach box $blockages {
      if {$x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin]} { return 0 }
    }
    set core [[ord::get_db_block] getCoreArea]
    if {$x_min < [$core xMin] || $x_max > [$core xMax]} { return 0 }
    foreach inst [[ord::get_db_block] getInsts] {
      if {$inst eq $skip} continue
      set box [$inst getBBox]
      if {$x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin]} { return 0 }
    }
    return 1
  }
  set moved 0
  foreach entry $antenna_gates {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco: antenna report names net $net_name, which the database lacks" }
    set gate ""
    set candidates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $pin_name} { set gate $inst }
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { lappend candidates $inst }
    }
    if {$gate eq ""} { error "eco: antenna report names pin $pin_name, which net $net_name lacks" }
    if {[[$gate getMaster] isBlock] || [$gate getPlacementStatus] in {FIRM LOCKED COVER}} {
      puts "$pin_name: not a movable cell, left"
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    set candidates [lsort -command [list apply {{x y a b} {
      lassign [$a getLocation] ax ay
      lassign [$b getLocation] bx by
      expr {(abs($ax - $x) + abs($ay - $y)) - (abs($bx - $x) + abs($by - $y))}
    }} $gate_x $gate_y] $candidates]
    set width [[$gate getMaster] getWidth]
    set placed 0
    foreach diode_inst $candidates {
      set box [$diode_inst getBBox]
      foreach x [list [expr {[$box xMin] - $width}] [$box xMax]] {
        if {![gap_is_free $x [expr {$x + $width}] [$box yMin] [expr {[$box yMin] + $row_height}] $gate]} continue
        $gate setOrient [$diode_inst getOrient]
        $gate setLocation $x [$box yMin]
        $gate setPlacementStatus PLACED
        dict unset masters [$gate getName]
        puts [format "%s: moved %.1f um to %.2f, %.2f beside %s" $pin_name \
          [expr {double(abs($x - $gate_x) + abs([$box yMin] - $gate_y)) / $dbu}] \
          [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$diode_inst getName]]
        set placed 1
        incr moved
        break
      }
      if {$placed} break
    }
    if {!$placed} { puts "$pin_name: no free gap beside a diode of its net, left" }
  }
  puts "Moved $moved gates beside a diode of their nets"
}

# A new hold buffer on an input's net is a new first gate of that input, far from the diode that
# the flow put beside the old one, and 15 such nets broke the antenna rule. Each gets a diode
# of its own, as the inputs' first gates do (port_antennas.tcl).
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set diode_index 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} continue
  foreach pin [$net getITerms] {
    set gate [$pin getInst]
    if {![$pin isInputSignal] || [dict exists $masters [$gate getName]]} continue
    if {![string match hold* [$gate getName]]} continue
    while {[$block findInst "hold_antenna_[incr diode_index]"] ne "NULL"} {}
    set inst [odb::dbInst_create $block $diode "hold_antenna_$diode_index"]
    incr diodes
    [$inst findITerm A] connect $net
    lassign [$gate getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
puts "Placed $diodes antenna diodes beside hold buffers on inputs"
global_connect

# Only new and resized cells move: the rest are locked while the legalizer runs, so that few
# nets besides the repaired ones lose their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    # A resized read register, fixed beside its SRAM pin, must be free to move as well.
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of changed nets
set after [net_pins]
set rerouted 0
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "Routing $rerouted changed nets again"

global_route -end_incremental -allow_congestion
source flow/scripts/route_layers.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# A round of antenna repair here left the guides too crowded for the router (DRT-0352), so the
# ECO only checks; sign-off's antenna check judges the result.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Hold buffers stand at their endpoints, so the wire from their driver is long, and three such
# nets broke the antenna rule after the rounds of run 32. A round of its own repairs them as the
# flow's router does, with diodes and another detailed route.
if {"antennas" in $::env(ECO_REPAIRS)} {
  set rounds 0
  while {[check_antennas] && [incr rounds] <= 3} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
