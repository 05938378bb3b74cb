# Scan flops in place of plain ones
# scan_replace crashes on IHP once the power grid exists, so this runs right after the floorplan.
scan_replace

# Scan enables on the scan_en port
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  if {[$pin getNet] ne "NULL" && [$pin getNet] eq $scan_enable} continue
  if {[$pin getNet] ne "NULL"} { $pin disconnect }
  $pin connect $scan_enable
  incr flops
}
puts "Scan enable connected on $flops cells"
