# Tap cells

source [file join [file dirname [info script]] stage.tcl]

open_stage macros

# Cut the rows around the macros and put taps and end caps in them
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

save_stage tapcell
