# Partition power grid
# Metal1 rails, Metal5 straps, and TopMetal1 straps that are the partition's supply pins. Over
# each SRAM, Metal5 straps lie along some of its Metal4 supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The Metal5 straps run midway between two rails, so the rails' via stacks to TopMetal1 pass
# beside them. TopMetal1 straps stand 50.4 um apart, so that each 70 um channel between SRAM
# columns gets a strap of either net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.60 -pitch 60.48 -offset 32.13
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 50.40 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
# Upright, the SRAMs' Metal4 supply pins run east and west in rows 11.24 um apart, VDD! and
# VDDARRAY! in one row and VSS! in the next. Metal5 straps lie along every sixth row of each
# net and connect the whole row, and the partition's TopMetal1 straps cross them. Via stacks on
# every row took most of Metal5 over a column, which the wires between the channels need, and
# straps on every third row still left the SRAMs' address rows overflowing at global routing.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
# pdngen counts a macro grid's offset from 1.4 um below the macro, so VDD starts on the row at
# 4.26 um and VSS on the row at 9.88 um.
add_pdn_stripe -grid sram -layer Metal5 -width 2.80 -pitch 67.44 -offset 5.665 -spacing 2.82 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
