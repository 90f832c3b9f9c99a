# scan shift mode of the DDR5-7200 grade: the clocks as in DDR5-6400, the crossings bounded to 1,111 ps
set mode shift
set grade 7200
source [file join [file dirname [info script]] act_tracker.sdc]
