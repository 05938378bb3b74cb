# Rows around the SRAM columns
# Row pieces narrower than a few cells, such as those between columns that stand back to back,
# are removed so that no fill cell is placed beside an SRAM's well.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 20
