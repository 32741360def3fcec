# the kit has no tap cells; rows stop a halo short of every macro
cut_rows -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]
