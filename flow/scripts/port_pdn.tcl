# Partition power grid
# Metal1 rails, Metal5 straps, and TopMetal1 straps that are the partition's supply pins. Over
# each SRAM a denser Metal5 grid crosses its Metal4 supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The Metal5 straps run midway between two rails, so the rails' via stacks to TopMetal1 pass
# beside them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.60 -pitch 60.48 -offset 32.13
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
# VDDARRAY! covers only the upper part of the macro and some VDD! pins only the lower part,
# so the straps stand 11 um apart to cross both.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 11.00 -offset 3.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

