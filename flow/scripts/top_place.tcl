# Arbiter and flash port drawn to the middle of the band, when TOP_ARBITER_SPREAD is set
# The plan puts the arbiter and the flash input, ECC and fill logic in the middle of the band, just
# above the flash pins. Global placement spread the arbiter over the east half and the flash port
# over the west half: u_port0's request crossed 2,100 um to the arbiter, the launch line came back
# 1,350 um to the flash address register, and every such path missed setup by about 1.1 ns
# (run 24). A region for them stopped global placement (its fixed area counts the partitions).
# Instead each module's synthesized cells are drawn toward a centre, the arbiter's between the
# middle partitions' request pins and the flash port's at the middle of the flash pins, to
# TOP_ARBITER_SPREAD of their distance from the module's own centre, repeaters included.
# Legalization follows in detailed placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spread [expr {[info exists ::env(TOP_ARBITER_SPREAD)] ? $::env(TOP_ARBITER_SPREAD) : ""}]

if {$spread ne ""} {
  set flash_x {}
  foreach bterm [$block getBTerms] {
    if {[string match flash_* [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      lappend flash_x $x
    }
  }
  set flash_middle [expr {([tcl::mathfunc::min {*}$flash_x] + [tcl::mathfunc::max {*}$flash_x]) / 2}]

  set request_x {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fra_port"} {
      lappend request_x [lindex [[$inst findITerm req_demand_valid] getAvgXY] 1]
    }
  }
  set request_x [lsort -integer $request_x]
  set request_middle [expr {([lindex $request_x 1] + [lindex $request_x 2]) / 2}]

  foreach {module target} [list u_arbiter $request_middle u_flash_port $flash_middle] {
    set members {}
    set sum 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match $module/* $name]} continue
      lappend members $inst
      incr sum [lindex [$inst getLocation] 0]
    }
    set centre [expr {$sum / [llength $members]}]
    foreach inst $members {
      lassign [$inst getLocation] x y
      set x [expr {round($target + $spread * ($x - $centre))}]
      $inst setLocation [expr {max([$core xMin], min([$core xMax] - 20000, $x))}] $y
    }
    puts [format "%s: %d cells drawn from a centre at %.1f um to one at %.1f um" \
      $module [llength $members] [expr {$centre / 1000.0}] [expr {$target / 1000.0}]]
  }
}

# The registers that top_registers.tcl fixed for global placement are legalized with the rest.
if {[info exists ::env(TOP_CENTRE_REGISTERS)] && $::env(TOP_CENTRE_REGISTERS) ne ""} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(TOP_CENTRE_REGISTERS) {
      if {[string match $pattern [$inst getName]]} {
        $inst setPlacementStatus PLACED
      }
    }
  }
}

source flow/scripts/scan_stitch.tcl
