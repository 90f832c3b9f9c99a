set mode func
set mc_period 1250
set h_period 2000
source [file join [file dirname [info script]] act_tracker.sdc]
