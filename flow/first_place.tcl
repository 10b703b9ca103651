source [file join [file dirname [info script]] place_guides.tcl]

# a quick placement without timing, by which the scan chains are stitched
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] scan_stitch.tcl]
