# no tap cells in IHP, only rows cut clear of the memories' keep-outs
set halo $::env(CORE_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
