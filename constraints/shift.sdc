# scan shift mode of the DDR5-6400 grade
set mode shift
set grade 6400
source [file join [file dirname [info script]] act_tracker.sdc]
