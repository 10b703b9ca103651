# rows end where the macro halos begin, and a piece narrower than a useful row goes
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(USEFUL_ROW)
