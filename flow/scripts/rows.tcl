# Rows cut around the macros
# A few microns between an SRAM and the first row leave the router room to reach
# the pins along the SRAM's edge.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO_X) -halo_width_y $::env(MACRO_ROW_HALO_Y)
