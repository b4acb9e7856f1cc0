# Rows: none within the SRAM's halo
cut_rows -halo_width_x $::env(LANE_MACRO_HALO) -halo_width_y $::env(LANE_MACRO_HALO)
