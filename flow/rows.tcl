# ROWS
# No rows under the macros or their halos; IHP needs no tap cells.
set halo $::env(MACRO_HALO_UM)
cut_rows -halo_width_x $halo -halo_width_y $halo
