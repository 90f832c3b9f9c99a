foreach lib $::env(EXCEPTION_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set mode $::env(EXCEPTION_MODE)
read_sdc constraints/$mode.sdc

# exceptions as written, each with the comment above it
set exceptions {}
set comment {}
set number 0
set file [open constraints/act_tracker.sdc]
while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {[string match "#*" $line]} {
        lappend comment [string trim [string range $line 1 end]]
        continue
    }
    if {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay)\M} $line]} {
        lappend exceptions [list $number $line [join $comment " "]]
    }
    set comment {}
}
close $file

# the part of a path name that tells its kind: the register or port, without bit and cell suffix
proc register_of {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name "" name
    regsub {(\[[0-9]+\])?\$_[A-Z0-9_]+_$} $name "" name
    regsub {\[[0-9]+\]$} $name "" name
    return $name
}

proc endpoints {words delay} {
    set options {}
    foreach key {-from -to -through} {
        set at [lsearch -exact $words $key]
        if {$at >= 0} { lappend options $key [lindex $words $at+1] }
    }
    find_timing_paths {*}$options -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

set report [open $::env(EXCEPTION_REPORT) w]
set total 0
foreach entry $exceptions {
    lassign $entry number text reason
    set words [uplevel #0 "list $text"]
    set command [lindex $words 0]
    set hold [expr {"-hold" in $words}]
    set setup [expr {"-setup" in $words}]
    set delay [expr {$command eq "set_max_delay" || $setup ? "max" : ($hold || $command eq "set_min_delay" ? "min" : "min_max")}]

    # a false path hides its paths: take it back, count what it covered, and set it again
    if {$command eq "set_false_path"} {
        unset_path_exceptions {*}[lrange $words 1 end]
    }
    set ends [endpoints $words $delay]
    set count [llength $ends]
    set kinds {}
    foreach end $ends {
        set from [register_of [get_property $end startpoint]]
        set to [register_of [get_property $end endpoint]]
        set pin [lindex [split [get_full_name [get_property $end endpoint]] /] end]
        dict incr kinds "$from -> $to/$pin"
    }
    # path ends die with the search, which setting the exception again starts afresh
    if {$command eq "set_false_path"} {
        uplevel #0 $text
    }
    incr total $count
    puts $report "exception line $number: $text"
    puts $report "  reason: $reason"
    puts $report "  mode $mode: $count endpoints"
    dict for {kind count} $kinds {
        puts $report [format "    %6d  %s" $count $kind]
    }
}
puts $report "mode $mode: $total endpoints under [llength $exceptions] exceptions"
close $report
