# Instance names without brackets
# The scan stitch named its output buffers after their ports (scan_out[0]_buffer), and a bracket
# outside a bus index keeps the parasitics from matching the instance in signoff's extraction.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^scan_out\[(\d+)\]_buffer$} $name -> bit]} {
    $inst rename "scan_out_${bit}_buffer"
  }
}
