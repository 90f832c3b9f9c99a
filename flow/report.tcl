set reports $::env(FLOW_REPORTS)
file mkdir $reports
set two_corners [info exists ::env(FLOW_FAST_LIB_FILES)]
set summary {}

# worst and total negative slack of each path group, from the endpoint report
proc group_slacks {args} {
    with_output_to_variable text {
        report_checks {*}$args -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2
    }
    set group ""
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> name]} {
            set group [string trim $name]
            dict set slacks $group {}
        } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict lappend slacks $group $slack
        }
    }
    set lines {}
    dict for {group values} $slacks {
        set worst [tcl::mathfunc::min {*}$values]
        set negative [lmap slack $values { if {$slack < 0} { set slack } else continue }]
        set total [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}]
        lappend lines [format "%-14s endpoints %6d  WNS %8.1f ps  TNS %10.1f ps  failing %d" $group [llength $values] $worst $total [llength $negative]]
    }
    return $lines
}

# setup at the slow corner, hold at both, with the derates and uncertainties of the constraints
set slow [expr {$two_corners ? {-corner slow} : {}}]
report_checks -path_delay max {*}$slow -group_path_count 10 -fields {slew capacitance fanout input_pin net} -digits 1 > $reports/${report_name}_setup_paths.rpt
lappend summary "setup, slow corner" {*}[group_slacks -path_delay max {*}$slow]
if {$two_corners} {
    report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout input_pin net} -digits 1 > $reports/${report_name}_hold_paths.rpt
    foreach corner {fast slow} {
        lappend summary "hold, $corner corner" {*}[group_slacks -path_delay min -corner $corner]
    }
}

# limits
lappend summary [format "limit violations: slew %d, capacitance %d, fanout %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# every endpoint constrained, but for the pins on the scan_en tree, which the layout constraints
# leave free and the sign-off modes hold constant, and for input ports without loads
set block [ord::get_db_block]
set scan_enable_nets {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    dict set scan_enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
}
with_output_to_variable setup_text { check_setup -verbose }
set unconstrained 0
set in_list 0
foreach line [split $setup_text \n] {
    if {[regexp -nocase {There (?:is|are) ([0-9]+) unconstrained endpoint} $line]} {
        set in_list 1
    } elseif {$in_list && [regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
        if {$net eq "NULL" || ![dict exists $scan_enable_nets [$net getName]]} { incr unconstrained }
    } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> port_name]} {
        # an input port that drives nothing is listed once its delay counts from a clock pin
        set bterm [$block findBTerm $port_name]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]]} {
            incr unconstrained
        }
    } elseif {![regexp {^\s} $line]} {
        set in_list 0
    }
}
set file [open $reports/${report_name}_check_setup.rpt w]
puts $file $setup_text
close $file

# clock arrival at the register and macro clock pins: the late arrival is the slow corner's
if {[get_property [lindex [all_clocks] 0] is_propagated]} {
    foreach clock [all_clocks] {
        set arrivals {}
        set slews {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend arrivals [get_property $pin arrival_max_rise]
            lappend slews [get_property $pin slew_max_rise]
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        lappend summary [format "clock %-7s sinks %5d  insertion %6.1f ps  skew %6.1f ps  slowest clock pin slew %5.1f ps" \
            [get_name $clock] [llength $arrivals] $latest [expr {$latest - $earliest}] [tcl::mathfunc::max {*}$slews]]
    }
}

# cells: logic, flops, macros, fill of the core
set counts [dict create logic 0 flops 0 macros 0 taps 0 fill 0 L 0 R 0 SL 0]
set area 0.0
set fixed_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set fixed_area [expr {$fixed_area + $cell_area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        set fixed_area [expr {$fixed_area + $cell_area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} { dict incr counts fill; continue }
    set area [expr {$area + $cell_area}]
    if {[regexp {^(SDFH|DFF)} $name]} { dict incr counts flops } else { dict incr counts logic }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set cells [expr {[dict get $counts logic] + [dict get $counts flops]}]
lappend summary [format "cells %d (logic %d, flops %d), macros %d, taps and end caps %d, fillers %d, cell area %.0f um2" \
    $cells [dict get $counts logic] [dict get $counts flops] [dict get $counts macros] [dict get $counts taps] [dict get $counts fill] $area]
lappend summary [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * ($area + $fixed_area) / $core_area}]]
lappend summary [format "thresholds: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    {*}[lmap vt {L R SL} { expr {100.0 * [dict get $counts $vt] / $cells} }]]
lappend summary "unconstrained endpoints: $unconstrained (scan_en tree aside)"

set file [open $reports/${report_name}_timing.rpt w]
puts $file "$report_name, [expr {$two_corners ? {slow (SS) and fast (FF) corners} : {slow corner SS}}], 5% derates, locked uncertainties"
puts $file [join $summary \n]
close $file
puts [join $summary \n]

if {$unconstrained} {
    error "$report_name: $unconstrained unconstrained endpoints, see $reports/${report_name}_check_setup.rpt"
}
