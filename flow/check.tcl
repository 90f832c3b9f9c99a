source flow/load.tcl
if {[info exists ::env(DEF_IN)]} {
    read_def $::env(DEF_IN)
    read_sdc $::env(FLOW_SDC)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failed 0
set lines {}

proc result {name ok detail} {
    global failed lines
    if {!$ok} { incr failed }
    lappend lines [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}
proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# outline
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
result outline [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001 && $width / $height > 1.8 && $width / $height < 2.2}] \
    "die [um [$die dx]] x [um [$die dy]] um, aspect [format %.2f [expr {$width / $height}]]"

# every instance placed, inside the core
set unplaced 0
set outside 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced; continue }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
result placed [expr {$unplaced == 0 && $outside == 0}] "$unplaced unplaced, $outside outside the core"

# utilization: cells, taps and macros over the core
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; range %.0f%% to %.0f%%)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]

# macros: place, orientation, no overlap, on the grid
set boxes {}
foreach {name edge x orientation} $macro_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        result macro "0" "$name missing"
        continue
    }
    set box [$inst getBBox]
    set problems {}
    if {[$inst getOrient] ne $orientation} { lappend problems "orientation [$inst getOrient]" }
    if {![$inst isFixed]} { lappend problems "not fixed" }
    if {abs([$box xMin] - round($x * $dbu)) > 0} { lappend problems "x [um [$box xMin]]" }
    if {$edge eq "south" && [$box yMin] - [$core yMin] > round(0.048 * $dbu)} { lappend problems "off the south edge" }
    if {$edge eq "north" && [$core yMax] - [$box yMax] > round(0.048 * $dbu)} { lappend problems "off the north edge" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$inst getLocation] lx ly
    if {$lx % round([$tech getManufacturingGrid]) || $ly % round([$tech getManufacturingGrid])} { lappend problems "off grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend problems "overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    result macro [expr {![llength $problems]}] "$name $orientation at ([um [$box xMin]], [um [$box yMin]]) $edge [join $problems {, }]"
}
set blocks [llength [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
result macros [expr {$blocks == [llength $macro_places] / 4}] "$blocks macros in the design, [expr {[llength $macro_places] / 4}] planned"

# keep-out: no cell, a placement blockage and routing blockages on every signal layer
set keepout [lmap value [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height] { expr {round($value * $dbu)} }]
lassign $keepout kx0 ky0 kx1 ky1
set inside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
        lappend inside [$inst getName]
    }
}
result keepout_cells [expr {![llength $inside]}] "[llength $inside] cells in the keep-out [lrange $inside 0 4]"
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} { set blocked 1 }
}
set layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        lappend layers [[$box getTechLayer] getName]
    }
}
set open [lmap name $keepout_layers { if {$name in $layers} continue else { set name } }]
result keepout_blockage [expr {$blocked && ![llength $open]}] "placement blockage [expr {$blocked ? "present" : "missing"}], routing blockages on [lsort $layers]"

# pins: each on its edge and stretch, signals on the pin layers, supplies on M9 only
set wrong {}
set supply_layers {}
foreach {edge stretch patterns} $pin_regions {
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_name $port]]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                lassign [lmap value $stretch { expr {round($value * $dbu)} }] from to
                switch $edge {
                    left   { set ok [expr {[$box xMin] == [$die xMin] && $cy >= $from && $cy <= $to && $layer eq $pin_hor_layer}] }
                    right  { set ok [expr {[$box xMax] == [$die xMax] && $cy >= $from && $cy <= $to && $layer eq $pin_hor_layer}] }
                    bottom { set ok [expr {[$box yMin] == [$die yMin] && $cx >= $from && $cx <= $to && $layer eq $pin_ver_layer}] }
                    top    { set ok [expr {[$box yMax] == [$die yMax] && $cx >= $from && $cx <= $to && $layer eq $pin_ver_layer}] }
                }
                if {!$ok} { lappend wrong "[$bterm getName] $layer ([um $cx], [um $cy])" }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
result pins [expr {![llength $wrong]}] "[llength $wrong] pins off their edge or layer [lrange $wrong 0 4]"
result supply_pins [expr {[lsort -unique $supply_layers] eq "M9"}] "supply pins on [lsort -unique $supply_layers]"

# routing layers: signals from M2 to the top signal layer, trunks on the rules' layers
set low [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
# a DEF carries no routing layers, so only the settings are held then
set stored [expr {[info exists ::env(DEF_IN)] || ([$block getMinRoutingLayer] == $low && [$block getMaxRoutingLayer] == $top)}]
result signal_layers [expr {[lindex $signal_layers 1] eq "M7" && [lindex $signal_layers 0] eq "M2" && $stored}] \
    "flow $signal_layers, database levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
result trunk_layers [expr {$trunk_layers eq {M6 M7}}] "trunk layers $trunk_layers"

# reserved tracks: none in the track grids, each blocked, no supply shape on one
foreach {name rule} $reserved_tracks {
    set layer [$tech findLayer $name]
    set pitch [expr {round([dict get $rule pitch] * $dbu)}]
    set offset [expr {round([dict get $rule offset] * $dbu)}]
    set group [expr {$pitch * [dict get $rule period]}]
    set index [dict get $rule index]
    set horizontal [expr {[dict get $rule direction] eq "horizontal"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set on_reserved [llength [lmap t $tracks { if {(($t - $offset) % $group) == $index * $pitch} { set t } else continue }]]
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $name} continue
        set center [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {(($center - $offset) % $group) == $index * $pitch} { incr blocked }
    }
    set extent [expr {$horizontal ? [$die dy] : [$die dx]}]
    set expected [expr {($extent - $offset - $index * $pitch - $pitch / 2) / $group + 1}]
    set supply_hits 0
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                set boxes_on_layer {}
                if {[$box isVia]} {
                    foreach shape [$box getViaBoxes] {
                        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $name} { lappend boxes_on_layer $shape }
                    }
                } elseif {[[$box getTechLayer] getName] eq $name} {
                    lappend boxes_on_layer $box
                }
                foreach shape $boxes_on_layer {
                    set lo [expr {$horizontal ? [$shape yMin] : [$shape xMin]}]
                    set hi [expr {$horizontal ? [$shape yMax] : [$shape xMax]}]
                    set first [expr {(($lo - $offset - $index * $pitch) / $group) * $group + $offset + $index * $pitch}]
                    for {set t $first} {$t <= $hi + $group} {incr t $group} {
                        if {$t + $pitch / 4 > $lo && $t - $pitch / 4 < $hi} { incr supply_hits; break }
                    }
                }
            }
        }
    }
    result reserved_$name [expr {$on_reserved == 0 && $blocked >= $expected && $supply_hits == 0}] \
        "$on_reserved tracks on reserved places, $blocked of $expected reserved tracks blocked, $supply_hits supply shapes on them"
}

# supplies: every instance's supply pins on VDD and VSS, both grids whole
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
result supply_pins_joined [expr {![llength $loose]}] "[llength $loose] supply pins off their net [lrange $loose 0 4]"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    result grid_$net $ok [expr {$ok ? "connected" : $message}]
}

# scan chains, traced from the ports through SI pins; repair may put buffers and inverter pairs on the way
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}
proc reaches {net bterm {inversions 0}} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$bterm in [$net getBTerms]} { return [expr {$inversions % 2 == 0 ? "even" : "odd"}] }
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $drivers] != 1} { return "" }
        set inst [[lindex $drivers 0] getInst]
        if {![is_repeater $inst]} { return "" }
        if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $drivers] != 1} { return "" }
        set inst [[lindex $drivers 0] getInst]
        if {![is_repeater $inst]} { return [$inst getName] }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set mc_flops [lmap cell [all_registers -clock mc_clk -cells] { [sta::sta_to_db_inst $cell] getName }]
set h_flops [lmap cell [all_registers -clock hclk -cells] { [sta::sta_to_db_inst $cell] getName }]
set scan_flops [lmap inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { $inst getName } else continue }]
set chained {}
set lengths {}
set chain_problems {}
for {set number 0} {$number <= $scan_chain_hclk} {incr number} {
    set clock [expr {$number == $scan_chain_hclk ? "hclk" : "mc_clk"}]
    set domain [expr {$clock eq "hclk" ? $h_flops : $mc_flops}]
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] > 1} { lappend chain_problems "chain $number forks after [llength $next] flops" }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        set name [$inst getName]
        if {$name in $chained} { lappend chain_problems "$name twice"; break }
        lappend chained $name
        if {$name ni $domain} { lappend chain_problems "$name on chain $number is not a $clock flop" }
        incr length
        set last $name
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    set out [$block findBTerm "scan_out\[$number\]"]
    if {$last eq "" || [$out getNet] eq "NULL" || [source_of [$out getNet]] ne $last} {
        lappend chain_problems "chain $number does not end on scan_out\[$number\]"
    }
    lappend lengths $length
}
set unchained [lmap name $scan_flops { if {$name in $chained} continue else { set name } }]
set plain_sync [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {([string match *sync_first* $name] || [regexp {^u_(mc|h)_reset\.} $name]) && [string match SDFH* [[$inst getMaster] getName]]} { set name } else continue
}]
set mc_lengths [lrange $lengths 0 [expr {$scan_chain_hclk - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$mc_lengths] - [tcl::mathfunc::min {*}$mc_lengths]}]
set problems [concat $chain_problems [lmap name $unchained { list "$name on no chain" }] [lmap name $plain_sync { list "$name is a scan flop" }]]
if {$spread > 1} { lappend problems "mc_clk chains differ by $spread" }
result scan_chains [expr {![llength $problems]}] "lengths $lengths; [llength $problems] problems [lrange $problems 0 4]"

# scan enable: every SE pin reaches the scan_en port through buffers and inverter pairs alone
set enable_port [$block findBTerm scan_en]
set off 0
foreach name $scan_flops {
    set se [[$block findInst $name] findITerm SE]
    if {[$se getNet] eq "NULL" || [reaches [$se getNet] $enable_port] ne "even"} { incr off }
}
set direct [llength [lmap iterm [[$enable_port getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
result scan_enable [expr {$off == 0 && $direct <= 64}] "$off SE pins off the scan_en tree, $direct loads on the port net"

set report [open $::env(FLOW_REPORTS)/check_floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failed} {
    error "check: $failed checks failed"
}
