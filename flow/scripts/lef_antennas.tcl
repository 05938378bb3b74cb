# Antenna areas for the pins of a block's abstract LEF

# Gate and diffusion area of each cell pin, as the LEFs state them
# A pin that gives its gate area on several layers sees all its gates from the highest, so the
# largest figure is taken. A later file replaces a macro that an earlier one gave.
proc read_pin_areas {files} {
  set areas {}
  foreach file $files {
    set input [open $file]
    set macro ""
    set pin ""
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        dict set areas $macro {}
      } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set areas $macro $pin {gate 0.0 diff 0.0 stated 0}
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s} $line]} {
        if {![regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)(\s+LAYER\s+\S+)?\s*;\s*$} $line -> kind value]
            || ![string is double -strict $value]} {
          error "cannot read the antenna area of $macro/$pin in $file: [string trim $line]"
        }
        set key [string tolower $kind]
        set entry [dict get $areas $macro $pin]
        dict set entry $key [expr {max([dict get $entry $key], $value)}]
        dict set entry stated 1
        dict set areas $macro $pin $entry
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      }
    }
    close $input
  }
  return $areas
}

# Copy of a LEF with each signal pin's antenna statements after its USE line
# An input pin gets the gate area of every load on its net inside the block, and the diffusion of
# the diodes there. An output pin gets its driver's diffusion, its diodes and any gates on the net.
# An input that nothing inside reads has no gate to protect and gets no statement. The areas carry
# no layer, so a check outside counts the diodes inside on every layer, even below the one that
# joins them to the pin.
proc write_lef_antennas {raw_lef lef areas} {
  set block [ord::get_db_block]
  set statements {}
  set gate_total 0.0
  set diff_total 0.0
  set unread {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set net [$port getNet]
    set gate 0.0
    set diff 0.0
    if {$net ne "NULL"} {
      foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        set mterm [$pin getMTerm]
        if {![dict exists $areas [$master getName] [$mterm getName]]} {
          error "no LEF pin [$master getName]/[$mterm getName] on the net of $name"
        }
        set entry [dict get $areas [$master getName] [$mterm getName]]
        if {![dict get $entry stated]} {
          error "[$master getName]/[$mterm getName] on the net of $name has no antenna area in its LEF"
        }
        set gate [expr {$gate + [dict get $entry gate]}]
        set diff [expr {$diff + [dict get $entry diff]}]
      }
    }
    if {[$port getIoType] eq "INPUT" && $gate <= 0} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        error "input $name reaches no gate inside [$block getName]"
      }
      lappend unread $name
    }
    if {[$port getIoType] eq "OUTPUT" && $diff <= 0} {
      error "output $name has no driver inside [$block getName]"
    }
    set text ""
    if {$gate > 0} {
      append text [format "    ANTENNAGATEAREA %.5f ;\n" $gate]
    }
    if {$diff > 0} {
      append text [format "    ANTENNADIFFAREA %.5f ;\n" $diff]
    }
    dict set statements $name $text
    set gate_total [expr {$gate_total + $gate}]
    set diff_total [expr {$diff_total + $diff}]
  }

  set input [open $raw_lef]
  set output [open $lef.partial w]
  set pin ""
  set matched 0
  while {[gets $input line] >= 0} {
    puts $output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set pending [dict exists $statements $pin]
    } elseif {$pin ne "" && $pending && [regexp {^\s*USE\s} $line]} {
      puts -nonewline $output [dict get $statements $pin]
      set pending 0
      incr matched
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {$pending} {
        error "pin $pin of $raw_lef has no USE line"
      }
      set pin ""
    }
  }
  close $input
  close $output

  if {$matched != [dict size $statements]} {
    error "antenna areas for [dict size $statements] signal ports, $matched of them found in $raw_lef"
  }
  file rename -force $lef.partial $lef
  puts [format "Antenna areas on %d pins of %s: gate %.3f um2, diffusion %.3f um2" \
    [expr {$matched - [llength $unread]}] [file tail $lef] $gate_total $diff_total]
  if {[llength $unread] > 0} {
    puts "No antenna area on [llength $unread] inputs without a load: [join [lsort -dictionary $unread]]"
  }
}
