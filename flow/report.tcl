set reports $::env(FLOW_REPORTS)
file mkdir $reports

# setup at the slow corner, with the derates and uncertainties of the constraints
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout input_pin net} -digits 1 > $reports/place_setup_paths.rpt
set summary {}
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2
}
set group ""
set slacks {}
foreach line [split $text \n] {
    if {[regexp {^max_delay/setup group (.+)$} $line -> name]} {
        set group [string trim $name]
        dict set slacks $group {}
    } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        dict lappend slacks $group $slack
    }
}
dict for {group values} $slacks {
    set worst [tcl::mathfunc::min {*}$values]
    set negative [lmap slack $values { if {$slack < 0} { set slack } else continue }]
    set total [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}]
    lappend summary [format "%-14s endpoints %6d  WNS %8.1f ps  TNS %10.1f ps  failing %d" $group [llength $values] $worst $total [llength $negative]]
}

# every endpoint constrained
with_output_to_variable setup_text { check_setup -verbose }
set unconstrained 0
foreach line [split $setup_text \n] {
    if {[regexp -nocase {There (?:is|are) ([0-9]+) unconstrained endpoint} $line -> count]} { set unconstrained $count }
}
set file [open $reports/place_check_setup.rpt w]
puts $file $setup_text
close $file

# cells: logic, flops, macros, fill of the core
set block [ord::get_db_block]
set counts [dict create logic 0 flops 0 macros 0 taps 0 L 0 R 0 SL 0]
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { dict incr counts macros; continue }
    if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[regexp {^(SDFH|DFF)} $name]} { dict incr counts flops } else { dict incr counts logic }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}
set cells [expr {[dict get $counts logic] + [dict get $counts flops]}]
lappend summary [format "cells %d (logic %d, flops %d), macros %d, taps and end caps %d, cell area %.0f um2" \
    $cells [dict get $counts logic] [dict get $counts flops] [dict get $counts macros] [dict get $counts taps] $area]
lappend summary [format "thresholds: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    {*}[lmap vt {L R SL} { expr {100.0 * [dict get $counts $vt] / $cells} }]]
lappend summary "unconstrained endpoints: $unconstrained"

set file [open $reports/place_timing.rpt w]
puts $file "placed design, slow corner SS, 5% derates, locked uncertainties"
puts $file [join $summary \n]
close $file
puts [join $summary \n]

if {$unconstrained} {
    error "place: $unconstrained unconstrained endpoints, see $reports/place_check_setup.rpt"
}
