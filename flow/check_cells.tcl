source flow/load.tcl
if {[info exists ::env(DEF_IN)]} {
    read_def $::env(DEF_IN)
    read_sdc $::env(FLOW_SDC)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failed 0
set lines {}
proc result {name ok detail} {
    global failed lines
    if {$ok eq "info"} {
        set status info
    } else {
        set status [expr {$ok ? "ok" : "FAIL"}]
        if {!$ok} { incr failed }
    }
    lappend lines [format "%-4s %-22s %s" $status $name $detail]
}
proc area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

set target_utilization 0.52
set slvt_limit 0.32
set physical_only {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

# cells of the checked database by kind
set kinds [dict create logic 0.0 taps 0.0 fill 0.0 macros 0.0]
set counts [dict create logic 0 taps 0 fill 0 macros 0]
set flavours [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind taps
    } elseif {$type in $physical_only} {
        set kind fill
    } else {
        set kind logic
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        } else {
            lappend unknown [$master getName]
        }
    }
    dict set kinds $kind [expr {[dict get $kinds $kind] + [area $master]}]
    dict incr counts $kind
}

# standard cells of the synthesized netlist, one instance a statement
set file [open $::env(START_NETLIST)]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text "" text
regsub -all {//[^\n]*} $text "" text
set synth_area 0.0
set synth_cells 0
set synth_macros 0
set unparsed {}
foreach statement [split $text ";"] {
    set words [regexp -all -inline {\S+} $statement]
    set first [lindex $words 0]
    if {$first eq "" || $first in {module endmodule input output inout wire assign}} continue
    set master [$db findMaster $first]
    if {$master eq "NULL"} {
        lappend unparsed [string range [string trim $statement] 0 60]
        continue
    }
    if {[$master isBlock]} {
        incr synth_macros
        continue
    }
    set synth_area [expr {$synth_area + [area $master]}]
    incr synth_cells
}

# starting utilization: synthesized cells, taps and macros over the core
set start [expr {($synth_area + [dict get $kinds taps] + [dict get $kinds macros]) / $core_area}]
set low [expr {$target_utilization - 0.005}]
set high [expr {$target_utilization + 0.005}]
result start_utilization [expr {$start >= $low && $start < $high && ![llength $unparsed] && $synth_cells > 0 && $synth_macros == [dict get $counts macros]}] \
    [format "%.2f%%: %d synthesized cells %.0f um2, %d taps and end caps %.0f um2, %d macros %.0f um2, core %.0f um2; target %.0f%%, accepted %.1f%% to %.1f%%; %d statements not read %s" \
        [expr {100 * $start}] $synth_cells $synth_area [dict get $counts taps] [dict get $kinds taps] \
        [dict get $counts macros] [dict get $kinds macros] $core_area [expr {100 * $target_utilization}] \
        [expr {100 * $low}] [expr {100 * $high}] [llength $unparsed] [lrange $unparsed 0 2]]

set end [expr {([dict get $kinds logic] + [dict get $kinds taps] + [dict get $kinds macros]) / $core_area}]
result end_utilization info \
    [format "%.2f%%: %d cells %.0f um2, taps, end caps and macros as above; %d fill and decap cells %.0f um2 left out" \
        [expr {100 * $end}] [dict get $counts logic] [dict get $kinds logic] [dict get $counts fill] [dict get $kinds fill]]

# threshold flavours of the standard cells
set cells [dict get $counts logic]
set share [expr {$cells ? double([dict get $flavours SL]) / $cells : 1.0}]
result slvt_share [expr {$cells > 0 && ![llength $unknown] && $share <= $slvt_limit}] \
    [format "%.1f%%: %d SLVT, %d RVT, %d LVT of %d cells, limit %.0f%%; %d cells of no known flavour %s" \
        [expr {100 * $share}] [dict get $flavours SL] [dict get $flavours R] [dict get $flavours L] $cells \
        [expr {100 * $slvt_limit}] [llength $unknown] [lrange [lsort -unique $unknown] 0 4]]

set source [expr {[info exists ::env(DEF_IN)] ? $::env(DEF_IN) : $::env(STAGE_IN)}]
set header [list \
    "cell check of $source and $::env(START_NETLIST), scripts at commit $::env(CHECK_COMMIT)" \
    "starting utilization: standard cells of the synthesized netlist, taps, end caps and macros over the core area; the core is the fixed outline's, taken with the taps from the checked database" \
    "the specification gives 52% as a whole percent, so the figure must round to it" \
    "cells: standard cells of the checked database; taps and end caps (CORE WELLTAP), fill and decap (CORE SPACER) and macros are left out; tie cells count" \
    "end utilization: the same cells, taps and macros over the core, for information" \
    ""]
set report [open $::env(CHECK_REPORT) w]
puts $report [join [concat $header $lines] \n]
close $report
puts [join $lines \n]
if {$failed} {
    error "check_cells: $failed checks failed"
}
