# Top power grid
# Metal1 rails and TopMetal1 straps serve the band's cells. TopMetal2 straps cross the whole
# block and are its supply pins, and they reach each partition's TopMetal1 supply pins through
# vias alone.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Band
# One pair of TopMetal2 straps is placed to fall in the strip of rows above the partitions, where
# the AHB pin buffers stand, and the pitch sets the others.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fra_port"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set pitch 75.60
set offset [expr {fmod(double($strip_bottom - [[$block getCoreArea] yMin]) / $dbu + 1.0, $pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -spacing 2.00 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -name partition -voltage_domains CORE -macro -cells fra_port
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
