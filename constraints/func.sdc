# functional mode of the DDR5-6400 grade, mc_clk at 800 MHz
set mode func
set grade 6400
source [file join [file dirname [info script]] act_tracker.sdc]
