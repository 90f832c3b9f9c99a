# layout constraints of the DDR5-6400 grade
set mode func
set grade 6400
source [file join [file dirname [info script]] act_tracker.sdc]

# layout times the functional clocks with scan_en and test_mode free, so that repair sees the shift
# paths as well; the sign-off modes hold both by case analysis
unset_case_analysis [get_ports {scan_en test_mode}]
