# functional mode of the DDR5-7200 grade, mc_clk at 900 MHz
set mode func
set grade 7200
source [file join [file dirname [info script]] act_tracker.sdc]
