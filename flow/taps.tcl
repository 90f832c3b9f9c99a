source flow/load.tcl

# rows stop short of the macros and the keep-out, and every row piece gets taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/save.tcl
