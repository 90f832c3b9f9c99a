source flow/load.tcl
if {[info exists ::env(DEF_IN)]} {
    read_def $::env(DEF_IN)
    read_sdc $::env(FLOW_SDC)
}
source $platform/setRC.tcl
source flow/clock_tree.tcl

set block [ord::get_db_block]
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

set insertion_limit 350.0
set skew_limit 80.0
set judged mc_clk

# parasitics: the slow-corner SPEF, else extraction of the routed wires; a placement estimate is
# printed but never passes
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(SLOW_SPEF)] && $::env(SLOW_SPEF) ne ""} {
    if {![file exists $::env(SLOW_SPEF)]} {
        error "clock_report: no parasitics file $::env(SLOW_SPEF)"
    }
    read_spef $::env(SLOW_SPEF)
    result parasitics 1 "read from $::env(SLOW_SPEF)"
} elseif {$routed} {
    # the extraction reaches the timer only through a SPEF file
    set extracted [file rootname $::env(CHECK_REPORT)].spef
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $extracted
    read_spef $extracted
    result parasitics 1 "extracted from the routed wires with the platform's rules into $extracted"
} else {
    estimate_parasitics -placement
    result parasitics 0 "none: the database has no routing, figures below use a placement estimate"
}

# drivers left without parasitics, by name
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> bare_count]} {
    error "clock_report: no annotation count in the parasitics report"
}
set bare_drivers {}
foreach line [lrange [split $annotation \n] 1 end] {
    if {[regexp {^ (\S+)$} $line -> pin]} { dict set bare_drivers $pin 1 }
}

# latency is measured without the constraints' derates, which are a margin on every path and no
# property of the tree
set_propagated_clock [all_clocks]
unset_timing_derate

foreach clock [all_clocks] {
    set name [get_name $clock]
    set status [expr {$name eq $judged ? 1 : "info"}]
    set source [lindex [get_property $clock sources] 0]
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        result ${name}_tree 0 "source [get_full_name $source] is no connected port"
        continue
    }
    set network [clock_network [$port getNet]]
    set bare {}
    foreach net [concat [dict values [dict get $network trunks]] [dict values [dict get $network leaves]]] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set driver [get_full_name [sta::db_to_sta_pin $iterm]]
            if {[dict exists $bare_drivers $driver]} { lappend bare [$net getName] }
        }
    }
    foreach bterm [[$port getNet] getBTerms] {
        if {[dict exists $bare_drivers [$bterm getName]]} { lappend bare [[$port getNet] getName] }
    }
    result ${name}_parasitics [expr {$status eq "info" ? "info" : ![llength $bare]}] \
        "$bare_count drivers in the design without parasitics, [llength $bare] of them on clock nets [lrange $bare 0 4]"
    set register_pins {}
    foreach pin [all_registers -clock $name -clock_pins] { dict set register_pins [get_full_name $pin] 1 }

    # sinks: every register clock pin and every macro clock pin that the tree reaches
    set flops 0
    set macros {}
    set strays {}
    set latencies {}
    foreach iterm [dict get $network sinks] {
        set pin [sta::db_to_sta_pin $iterm]
        set pin_name [get_full_name $pin]
        if {![dict exists $register_pins $pin_name]} {
            lappend strays $pin_name
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros $pin_name
        } else {
            incr flops
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            lappend strays "$pin_name (no arrival)"
            continue
        }
        lappend latencies [list $arrival $pin_name]
    }
    set expected [dict size $register_pins]
    set reached [expr {$flops + [llength $macros]}]
    result ${name}_sinks [expr {$status eq "info" ? "info" : $reached == $expected && ![llength $strays]}] \
        "$reached sinks reached ($flops registers, [llength $macros] macro clock pins), $expected register and macro clock pins on $name, [llength $strays] other loads [lrange $strays 0 4]"

    # a built tree leaves no sink on the port's own net
    set direct 0
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [cell_kind [[$iterm getInst] getMaster]] eq "other"} { incr direct }
    }
    set repeaters [dict get $network repeaters]
    set built [expr {$repeaters > 0 && $direct == 0}]
    result ${name}_tree [expr {$status eq "info" ? "info" : $built}] \
        "[expr {$built ? "" : "no clock tree: "}]$repeaters buffers and inverters, [dict get $network gates] clock gates, $direct sinks on the port's net, [dict size [dict get $network trunks]] trunk nets, [dict size [dict get $network leaves]] leaf nets"
    if {![llength $latencies]} {
        result ${name}_latency 0 "no sink has an arrival"
        continue
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    result ${name}_insertion [expr {$status eq "info" ? "info" : $latest <= $insertion_limit}] \
        [format "max %.1f ps at %s, min %.1f ps at %s%s" $latest $latest_pin $earliest $earliest_pin \
            [expr {$status eq "info" ? "" : [format ", limit %.0f ps" $insertion_limit]}]]
    result ${name}_skew [expr {$status eq "info" ? "info" : $skew <= $skew_limit}] \
        [format "%.1f ps over %d sinks%s" $skew [llength $latencies] \
            [expr {$status eq "info" ? "" : [format ", limit %.0f ps" $skew_limit]}]]
    foreach pin [lsort $macros] {
        result ${name}_macro info [format "%s %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
    }
}

set source [expr {[info exists ::env(DEF_IN)] ? $::env(DEF_IN) : $::env(STAGE_IN)}]
set header [list \
    "clock report of $source, scripts at commit $::env(CHECK_COMMIT)" \
    "latency: rising clock arrival at a sink's clock pin from the clock port, slow corner (SS, 0.63 V, 100 C), propagated, without derates" \
    "insertion delay: the largest latency; skew: the largest less the smallest latency over every register and macro clock pin of the clock" \
    "$judged is held to the targets, other clocks are shown for information" \
    ""]
set report [open $::env(CHECK_REPORT) w]
puts $report [join [concat $header $lines] \n]
close $report
puts [join $lines \n]
if {$failed} {
    error "clock_report: $failed checks failed"
}
