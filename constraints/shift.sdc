set mode shift
set mc_period 10000
set h_period 10000
source [file join [file dirname [info script]] act_tracker.sdc]
