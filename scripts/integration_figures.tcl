# Figures of the integration notes from one build, a step at a time (flow/top_checks.mk)
# FIGURES_STEP layout runs in openroad, clocks in sta and reports in tclsh. Every missing input stops it.

set step $::env(FIGURES_STEP)
set figures [open $::env(FIGURES_FILE) w]

set context {}

proc figure {name args} {
  puts $::figures [join [concat [list $name] $::context $args] " "]
}

proc need {path} {
  if {![file exists $path]} { error "$path does not exist" }
  return $path
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Top layout
if {$step eq "layout"} {
  read_db [need $::env(FIGURES_TOP_ODB)]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

  # Outline and rows
  set die [$block getDieArea]
  figure die_um [um [$die dx]] [um [$die dy]]
  figure die_area_mm2 [format %.2f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu / 1e6}]]
  set row_heights {}
  set row_bottoms {}
  set row_west 1e12
  set row_east -1e12
  set row_top -1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_bottoms [$box yMin]
    lappend row_heights [$box dy]
    set row_west [expr {min($row_west, [$box xMin])}]
    set row_east [expr {max($row_east, [$box xMax])}]
    set row_top [expr {max($row_top, [$box yMax])}]
  }
  if {![llength $row_bottoms]} { error "the top has no rows" }
  set row_bottoms [lsort -integer -unique $row_bottoms]
  set row_height [lindex [lsort -integer -unique $row_heights] 0]
  set row_bottom [lindex $row_bottoms 0]
  figure core_rows [llength $row_bottoms] height_um [um $row_height]
  figure core_x_um [um $row_west] [um $row_east] west_margin_um [um [expr {$row_west - [$die xMin]}]] \
    east_margin_um [um [expr {[$die xMax] - $row_east}]]
  figure core_y_um [um $row_bottom] [um $row_top] south_margin_um [um [expr {$row_bottom - [$die yMin]}]] \
    north_margin_um [um [expr {[$die yMax] - $row_top}]]

  # Partitions
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fra_port"} { lappend partitions [list [[$inst getBBox] xMin] $inst] }
  }
  if {[llength $partitions] != 4} { error "found [llength $partitions] fra_port partitions, expected 4" }
  set partitions [lsort -integer -index 0 $partitions]
  set master [[lindex $partitions 0 1] getMaster]
  figure partition_um [um [$master getWidth]] [um [$master getHeight]]
  set previous ""
  foreach entry $partitions {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    figure partition [$inst getName] x_um [um [$box xMin]] y_um [um [$box yMin]] orient [$inst getOrient]
    if {$previous ne ""} {
      figure partition_gap_um [$previous getName] [$inst getName] [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    }
    set previous $inst
  }
  set first [[lindex $partitions 0 1] getBBox]
  set last [[lindex $partitions end 1] getBBox]
  figure partition_edges_um west [um [expr {[$first xMin] - [$die xMin]}]] east [um [expr {[$die xMax] - [$last xMax]}]]
  figure partition_strip rows [format %.2f [expr {double($row_top - [$first yMax]) / $row_height}]] \
    um [um [expr {$row_top - [$first yMax]}]]
  figure band_um [um [expr {[$first yMin] - $row_bottom}]]

  # Pins by interface
  # A pin that no group takes, or one in two groups, stops the step.
  set groups {
    ahb0 {ahb0_*}
    ahb1 {ahb1_*}
    ahb2 {ahb2_*}
    ahb3 {ahb3_*}
    flash {flash_*}
    clock_reset {clk rst_n}
    link {link_*}
    partition_scan_in {{scan_in\[[0-9]\]} {scan_in\[1[0-9]\]} {scan_in\[2[0-3]\]}}
    other_test {{scan_in\[2[4-7]\]} scan_out* scan_en test_mode scan_clk mbist_*}
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set found {}
    dict for {group patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { lappend found $group; break }
      }
    }
    if {[llength $found] != 1} { error "pin $name is in [llength $found] pin groups" }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} { error "pin $name has no single shape" }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape yMax] == [$die yMax]} {
      set edge north
    } elseif {[$shape yMin] == [$die yMin]} {
      set edge south
    } elseif {[$shape xMax] == [$die xMax]} {
      set edge east
    } elseif {[$shape xMin] == [$die xMin]} {
      set edge west
    } else {
      error "pin $name is not on the outline"
    }
    dict lappend pins [lindex $found 0] [list $name $edge [[$shape getTechLayer] getName] \
      "[um [$shape getDX]] x [um [$shape getDY]]" $x $y]
  }
  dict for {group patterns} $groups {
    if {![dict exists $pins $group]} { error "no pin of group $group" }
    set members [dict get $pins $group]
    set edges [lsort -unique [lmap pin $members { lindex $pin 1 }]]
    set layers [lsort -unique [lmap pin $members { lindex $pin 2 }]]
    set sizes [lsort -unique [lmap pin $members { lindex $pin 3 }]]
    if {[llength $edges] != 1} { error "pins of group $group lie on the edges $edges" }
    set axis [expr {$edges in {north south} ? 4 : 5}]
    set centres [lsort -integer [lmap pin $members { lindex $pin $axis }]]
    set gaps {}
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] { lappend gaps [expr {$high - $low}] }
    set line [list $group pins [llength $members] edge $edges layer [join $layers ,] size_um [join $sizes ,] \
      [expr {$axis == 4 ? "x_um" : "y_um"}] [um [lindex $centres 0]] [um [lindex $centres end]]]
    if {[llength $gaps]} {
      set pitch [tcl::mathfunc::min {*}$gaps]
      set closest [llength [lsearch -all -exact $gaps $pitch]]
      lappend line pitch_um [um $pitch] gaps_at_pitch $closest of [llength $gaps]
    }
    if {[llength $members] <= 2} {
      lappend line at_um {*}[lmap pin [lsort -index 0 $members] { list [lindex $pin 0] [um [lindex $pin $axis]] }]
    }
    figure pins {*}$line
  }

  # Clock mux and reset synchronizer
  proc find_leaf {pattern master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} { error "[llength $found] cells $master_pattern match $pattern, expected 1" }
    return [lindex $found 0]
  }
  proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
  set mux [find_leaf u_clock_mux/* sg13g2_mux2_*]
  lassign [centre [$mux getBBox]] mux_x mux_y
  figure clock_mux [$mux getName] [[$mux getMaster] getName] x_um [um $mux_x] y_um [um $mux_y]
  set stage [find_leaf u_reset_sync/stage1* sg13g2_*df*]
  lassign [centre [$stage getBBox]] stage_x stage_y
  figure reset_first_stage_cell [$stage getName] [[$stage getMaster] getName] x_um [um $stage_x] y_um [um $stage_y]
  foreach port {clk scan_clk rst_n} {
    set shape [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    lassign [centre $shape] port_x port_y
    set target [expr {$port eq "rst_n" ? [list $stage_x $stage_y] : [list $mux_x $mux_y]}]
    figure pin_distance_um $port [expr {$port eq "rst_n" ? "first_stage" : "clock_mux"}] \
      [um [expr {abs($port_x - [lindex $target 0]) + abs($port_y - [lindex $target 1])}]]
  }

  # TopMetal2 straps
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    set straps {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
        lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
      }
    }
    if {![llength $straps]} { error "$net_name has no TopMetal2 strap" }
    set straps [lsort -integer -index 0 $straps]
    set widths [lsort -unique [lmap strap $straps { um [expr {[lindex $strap 1] - [lindex $strap 0]}] }]]
    set spans [lsort -unique [lmap strap $straps { list [um [lindex $strap 2]] [um [lindex $strap 3]] }]]
    set pitches {}
    foreach low [lrange $straps 0 end-1] high [lrange $straps 1 end] {
      lappend pitches [um [expr {[lindex $high 0] - [lindex $low 0]}]]
    }
    figure straps $net_name count [llength $straps] width_um [join $widths ,] x_um [join $spans ,] \
      pitch_um [join [lsort -unique -real $pitches] ,] \
      first_y_um [um [lindex $straps 0 0]] [um [lindex $straps 0 1]] \
      last_y_um [um [lindex $straps end 0]] [um [lindex $straps end 1]]
    set strap_list($net_name) $straps
  }
  set vdd_first [lindex $strap_list(VDD) 0 0]
  set vss_first [lindex $strap_list(VSS) 0 0]
  figure strap_pair_spacing_um [um [expr {abs($vss_first - $vdd_first) - ([lindex $strap_list(VDD) 0 1] - $vdd_first)}]]
}

# Clock arrivals and the reset pin's paths, flat across both levels in one mode at one corner
# The levels are linked and annotated as scripts/top_flat_timing.tcl does it. Each arrival is
# midway between its early and late value, from sign-off's own procedure.
if {$step eq "clocks"} {
  set mode $::env(FIGURES_MODE)
  set corner $::env(FIGURES_CORNER)
  set partitions {u_port0 u_port1 u_port2 u_port3}
  set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

  set sram_corner [string map {m40C m55C} $corner]
  read_liberty [need $::env(FLAT_CELL_LIBRARIES)/sg13g2_stdcell_$corner.lib]
  foreach macro $sram_masters {
    read_liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib]
  }
  read_verilog [need $::env(FLAT_PORT_NETLIST)]
  read_verilog [need $::env(FLAT_TOP_NETLIST)]
  link_design creamery_fra
  foreach partition $partitions {
    if {[llength [get_cells -quiet $partition/*]] == 0} { error "$partition did not link to the partition's netlist" }
  }
  read_spef [need $::env(FLAT_TOP_PARASITICS)/$corner.spef]
  set port_parasitics [need $::env(FLAT_PORT_PARASITICS)/$corner.spef]
  foreach partition $partitions {
    read_spef -path $partition $port_parasitics
  }

  set ::clock_tree_built 1
  source sdc/creamery_fra/$mode.sdc
  switch $mode {
    func { set_case_analysis 0 [get_pins u_port*/mbist_en] }
    mbist { set_case_analysis 1 [get_pins u_port*/mbist_en] }
  }
  set clock [expr {$mode eq "shift" ? "scan_clk" : "clk"}]
  set context [list $mode $corner]

  # Registers, the SRAMs apart
  set latencies [::clock_arrival::latencies $sram_masters]
  if {![dict exists $latencies $clock]} { error "$clock reaches no register" }
  set groups [dict create top {} partitions {} all {}]
  foreach partition $partitions { dict set groups $partition {} }
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict size $corners] != 1} { error "[get_full_name $pin] has [dict size $corners] corners" }
    set time [lindex [dict values $corners] 0]
    set name [get_full_name $pin]
    if {[regexp {^(u_port[0-3])/} $name -> partition]} {
      dict lappend groups $partition $time
      dict lappend groups partitions $time
    } else {
      dict lappend groups top $time
    }
    dict lappend groups all $time
  }
  dict for {group times} $groups {
    if {![llength $times]} { error "no $clock register in $group" }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    figure registers $clock $group count [llength $times] mean [ns [mean $times]] min [ns $low] max [ns $high] \
      spread [ns [expr {$high - $low}]]
  }

  # SRAM clock pins, A_CLK and A_BIST_CLK apart
  set sram_times {}
  foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times $clock]} continue
      dict lappend sram_times [get_property $pin lib_pin_name] [lindex [dict values [dict get $times $clock]] 0]
    }
  }
  if {![dict size $sram_times]} { error "$clock reaches no SRAM clock pin" }
  dict for {name times} $sram_times {
    if {[llength $times] != 20} { error "[llength $times] SRAM pins $name on $clock, expected 20" }
    figure sram_clocks $clock $name count [llength $times] min [ns [tcl::mathfunc::min {*}$times]] \
      max [ns [tcl::mathfunc::max {*}$times]]
  }

  # Clock mux output
  set mux [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_mux2_*" *u_clock_mux*]
  if {[llength $mux] != 1} { error "[llength $mux] clock mux cells, expected 1" }
  set mux_pins [get_pins -of_objects $mux -filter "direction == output"]
  if {[llength $mux_pins] != 1} { error "[llength $mux_pins] output pins on the clock mux, expected 1" }
  set times [::clock_arrival::at_vertex [lindex [[lindex $mux_pins 0] vertices] 0] rise 1]
  if {![dict exists $times $clock]} { error "$clock does not reach [get_full_name $mux_pins]" }
  figure clock_mux_output $clock [get_full_name $mux_pins] [ns [lindex [dict values [dict get $times $clock]] 0]]

  # Reset pin to the synchronizer's first stage, and in test mode to every reset pin
  if {$mode eq "func"} {
    set stage [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*df*" *u_reset_sync*stage1*]
    if {[llength $stage] != 1} { error "[llength $stage] cells match the first reset stage, expected 1" }
    set paths [find_timing_paths -from [get_ports rst_n] -to $stage -path_delay max]
    if {[llength $paths] != 1} { error "no timed path from rst_n into [get_full_name $stage]" }
    set path [lindex $paths 0]
    figure reset_first_stage [get_full_name [get_property $path endpoint]] \
      arrival [ns [$path data_arrival_time]] slack [format %.3f [get_property $path slack]]
  }
  if {$mode eq "shift"} {
    set latest ""
    foreach path [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
      if {$latest eq "" || [$path data_arrival_time] > [$latest data_arrival_time]} { set latest $path }
    }
    if {$latest eq ""} { error "no timed path from rst_n" }
    figure reset_latest [get_full_name [get_property $latest endpoint]] \
      arrival [ns [$latest data_arrival_time]] slack [format %.3f [get_property $latest slack]]
  }
}

# Sign-off reports of both levels, flat timing and the netlist checks
if {$step eq "reports"} {
  package require json
  proc report {path} {
    set file [open [need $path]]
    set report [json::json2dict [read $file]]
    close $file
    return $report
  }
  proc value {dictionary args} {
    if {![dict exists $dictionary {*}$args]} { error "no [join $args /] in the report" }
    return [dict get $dictionary {*}$args]
  }

  # Verdicts, power, IR drop, reset slack and clock arrival of each level
  # Sign-off's clock arrivals count the level's own registers, with the partitions and SRAMs left out.
  set corners {slow_1p08V_125C fast_1p32V_m40C}
  foreach {level path} [list top $::env(FIGURES_TOP_SIGNOFF)/report.json partition $::env(FIGURES_PORT_SIGNOFF)/report.json] {
    set report [report $path]
    figure verdict $level [value $report verdict]
    set found [value $report figures]
    foreach name {power_mw macro_power_mw clock_power_mw leakage_power_mw internal_power_mw switching_power_mw
                  sequential_power_mw combinational_power_mw workload_ns workload_energy_nj ir_drop_pct ir_drop_mv} {
      figure report $level $name [value $found $name]
    }
    foreach clock_mode {clk_func scan_clk_shift} {
      foreach corner $corners {
        set name clock_arrival_${clock_mode}_${corner}_ns
        figure report $level $name [format %.3f [value $found $name]]
      }
    }
    set items {}
    foreach check {ir slack} {
      foreach item [value $report checks $check items] { dict set items [dict get $item name] [dict get $item text] }
    }
    foreach net {VDD VSS} {
      if {![dict exists $items drop/$net] || ![regexp {^(\S+) % .*, (\S+) mV} [dict get $items drop/$net] -> percent millivolts]} {
        error "$path gives no IR drop on $net"
      }
      figure ir $level $net percent $percent mV $millivolts
    }
    foreach kind {recovery removal} {
      foreach corner $corners {
        set worst ""
        # Shift has no removal check, since rst_n carries no hold check there.
        foreach mode {func mbist shift} {
          set name $kind/$mode/$corner
          if {![dict exists $items $name]} continue
          if {![regexp {^(\S+) ns \([^)]*\), (.*)$} [dict get $items $name] -> slack ends]} {
            error "$path: unread item $name"
          }
          if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $mode $ends] }
        }
        if {$worst eq ""} { error "$path gives no $kind slack at $corner" }
        lassign $worst slack mode ends
        figure slack $level $kind $corner $slack mode $mode $ends
      }
    }
  }

  # Flat timing, with the ends of the worst setup and hold paths
  foreach mode {func mbist shift} {
    foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
      set base $::env(FIGURES_FLAT)/$mode.$corner
      set file [open [need $base.summary]]
      set summary [read $file]
      close $file
      set line [list $mode $corner]
      foreach name {setup setup_tns hold sram_setup} {
        if {![regexp -line "^$mode $corner $name (\\S+)$" $summary -> number]} { error "$base.summary gives no $name" }
        lappend line $name $number
      }
      figure flat {*}$line

      # The report holds one path a path group, so the worst of each type is looked for.
      set file [open [need $base.paths.txt]]
      set text [read $file]
      close $file
      set worst [dict create max {} min {}]
      foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] $text] \x01] 1 end] {
        if {![regexp {^(\S+)} $block -> start] || ![regexp -line {^Endpoint: (\S+)} $block -> end] ||
            ![regexp -line {^Path Type: (max|min)} $block -> type] ||
            ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
          error "$base.paths.txt: unread path from [string range $block 0 60]"
        }
        set best [dict get $worst $type]
        if {$best eq "" || $slack < [lindex $best 0]} { dict set worst $type [list $slack $start $end] }
      }
      if {[dict get $worst max] eq "" || [dict get $worst min] eq ""} { error "$base.paths.txt holds no setup and hold path" }
      figure flat_path $mode $corner setup {*}[dict get $worst max] hold {*}[dict get $worst min]
    }
  }

  # Scan chains of the assembled block
  set file [open [need $::env(FIGURES_TESTS)/scan_shift_creamery_fra/chains.txt]]
  set lengths {}
  foreach {-> chain length} [regexp -all -inline -line {^chain (scan_in\[\d+\]) \S+ (\d+) flops} [read $file]] {
    lappend lengths [list $chain $length]
  }
  close $file
  if {[llength $lengths] != 28} { error "[llength $lengths] scan chains in chains.txt, expected 28" }
  set longest [lindex [lsort -integer -index 1 $lengths] end]
  set flops [tcl::mathop::+ {*}[lmap entry $lengths { lindex $entry 1 }]]
  figure scan_chains count [llength $lengths] flops $flops shortest [lindex [lsort -integer -index 1 $lengths] 0 1] \
    longest [lindex $longest 1] at [lindex $longest 0]
  set file [open [need $::env(FIGURES_TESTS)/scan_shift_creamery_fra/sim.log]]
  set log [read $file]
  close $file
  if {![regexp -line {^SCAN SHIFT (PASS|FAIL).*$} $log verdict]} { error "the scan shift log holds no verdict" }
  figure scan_shift $verdict

  # MBIST on the final netlists
  set file [open [need $::env(FIGURES_TESTS)/mbist_creamery_fra/sim.log]]
  set log [read $file]
  close $file
  if {![regexp -line {^mbist_done after (\d+) cycles, mbist_pass ([01]+)$} $log -> cycles bits]} {
    error "the MBIST log gives no mbist_done line"
  }
  if {![regexp -line {^MBIST (PASS|FAIL).*$} $log verdict]} { error "the MBIST log holds no verdict" }
  figure mbist cycles $cycles pass_bits $bits set [llength [regexp -all -inline 1 $bits]] of [string length $bits]
  figure mbist_verdict $verdict
}

close $figures
