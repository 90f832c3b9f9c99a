source flow/load.tcl
source flow/clock_nets.tcl
source flow/routed_timing.tcl
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
# a trial on the placed database times its clocks ideal, as the base flow does before the tree; a
# trial on a routed database keeps its tree
set ::clock_tree_built [expr {![info exists ::env(ECO_TRIAL)] || [info exists ::env(ECO_TRIAL_ROUTED)]}]
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports
# the ECO's name prefixes its new cells, nets and reports; a later ECO on an ECO'd database adds
# no spare gates of its own
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco1"}]
set eco_spares [expr {[info exists ::env(ECO_SPARES)] ? $::env(ECO_SPARES) : 1}]

# start: every cell of the base layout keeps its place and size; the fillers go, so that the new
# cells find room, and come back at the end
set start_insts {}
set fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fillers
        continue
    }
    lappend start_insts $inst
}
set before {}
foreach inst $start_insts {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
puts "$eco_name: [llength $start_insts] start cells, $fillers fillers taken out"

# the patch, at its points of change; a database that an earlier ECO left has its start cells
# dont_touch, which the edits lift while they run and then restore
set kept_dont_touch {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept_dont_touch [$inst getName]
        $inst setDoNotTouch 0
    }
}
source flow/eco1_edit.tcl
source $::env(ECO_EDITS)
foreach name $kept_dont_touch {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
puts "$eco_name: [llength $eco_new_insts] cells added by the patch, [llength $eco_removed] removed: $eco_removed"
set patch_insts $eco_new_insts
set start_insts {}
foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend start_insts $inst }
}

# new cells start at the mean place of the placed cells they connect to
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $patch_insts {
        if {[$inst isPlaced] && $pass == 0} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $patch_insts {
    if {![$inst isPlaced]} { error "$eco_name: no place for [$inst getName]" }
}

# spare gates for later metal-only changes: groups over the standard-cell area, inputs tied low,
# outputs open; each group sits at the cell nearest to a point of a grid
set spare_cells {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set spare_columns [expr {$eco_spares ? 4 : 0}]
set spare_rows [expr {$eco_spares ? 3 : 0}]
set core [$block getCoreArea]
set logic_cells {}
foreach inst $start_insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lappend logic_cells $inst
}
set spare_insts {}
set group 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows}]
        set nearest ""
        set best 1e30
        foreach inst $logic_cells {
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $inst
            }
        }
        lassign [$nearest getLocation] gx gy
        set tie [eco_cell spare_${group}_tie TIELOx1_ASAP7_75t_R L spare_${group}_low]
        lappend spare_insts $tie
        set index 0
        foreach master $spare_cells {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect [eco_net spare_${group}_low] }
            }
            lappend spare_insts $inst
            incr index
        }
        foreach inst [lrange $spare_insts end-[llength $spare_cells] end] {
            $inst setLocation $gx $gy
            $inst setPlacementStatus PLACED
        }
        incr group
    }
}
puts "$eco_name: [llength $spare_insts] spare cells in $group groups"

# legalise the new cells around the fixed start cells
set start_status {}
foreach inst $start_insts {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
foreach inst $start_insts {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
check_placement -verbose

# the new scan flops: mc_clk flops one or two at the end of chains 0 to 14, the shorter chains
# taking two, in the order of their outputs along the north edge; hclk flops at the end of chain 15
set chain_report [open $::env(BASE_CHAINS)]
set chains {}
while {[gets $chain_report line] >= 0} {
    if {[lindex $line 0] ne "chain"} continue
    dict set chains [lindex $line 1] [list [lindex $line 2] [lrange $line 4 end]]
}
close $chain_report
set mc_new {}
set h_new {}
foreach entry $eco_new_flops {
    lassign $entry inst clock
    if {$clock eq "hclk"} { lappend h_new $inst } else { lappend mc_new [list $inst [lindex [$inst getLocation] 0]] }
}
set mc_numbers {}
for {set number 0} {$number < $scan_chains} {incr number} {
    set port [$block findBTerm "scan_out\[$number\]"]
    lappend mc_numbers [list $number [llength [lindex [dict get $chains $number] 1]] [[$port getBBox] xMin]]
}
# every chain takes the same share of the new flops, and the shortest chains one more, so that the
# chains stay within one flop of each other
set by_size [lsort -integer -index 1 $mc_numbers]
set share [expr {[llength $mc_new] / $scan_chains}]
set extra [expr {[llength $mc_new] % $scan_chains}]
set more [lmap entry [lrange $by_size 0 [expr {$extra - 1}]] { lindex $entry 0 }]
set takes {}
foreach entry $by_size {
    set number [lindex $entry 0]
    dict set takes $number [expr {$share + ([lsearch -exact $more $number] >= 0 ? 1 : 0)}]
}
set appended {}
set mc_sorted [lmap entry [lsort -integer -index 1 $mc_new] { lindex $entry 0 }]
foreach entry [lsort -integer -index 2 $mc_numbers] {
    set number [lindex $entry 0]
    set take [dict get $takes $number]
    dict set appended $number [lrange $mc_sorted 0 [expr {$take - 1}]]
    set mc_sorted [lrange $mc_sorted $take end]
}
dict set appended $scan_chain_hclk [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $h_new]

# a chain's last flop feeds its port's buffer; the new flops go between the two
set out [open $reports/scan_chains.txt w]
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] clock flops
    set port [$block findBTerm "scan_out\[$number\]"]
    set buffer [[eco_driver [$port getNet]] getInst]
    set buffer_input ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { set buffer_input $iterm }
    }
    set previous [$buffer_input getNet]
    set added [expr {[dict exists $appended $number] ? [dict get $appended $number] : {}}]
    foreach inst $added {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        lappend flops [$inst getName]
    }
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $buffer_input disconnect
    $buffer_input connect $previous
    $buffer setDoNotTouch $kept
    puts $out "chain $number $clock [llength $flops] $flops"
    puts "$eco_name: chain $number $clock, [llength $flops] flops, [llength $added] added"
}
close $out

# a trial on the placed database ends here, with the patch's cells and the worst paths
if {[info exists ::env(ECO_TRIAL)]} {
    estimate_parasitics -placement
    set figures [open $reports/${eco_name}_trial.txt w]
    puts $figures "patch_cells [llength $patch_insts]"
    puts $figures "spare_cells [llength $spare_insts]"
    puts $figures "removed_cells [llength $eco_removed]"
    puts $figures [format "setup_slack_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
    puts $figures [format "hold_slack_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    close $figures
    report_checks -path_delay max -group_path_count 5 -format end > $reports/${eco_name}_trial_setup.rpt
    report_checks -path_delay max -through [get_pins -of_objects [get_cells ${eco_name}_*]] -format full_clock_expanded > $reports/${eco_name}_trial_patch_path.rpt
    puts "$eco_name trial: [llength $patch_insts] patch cells, [llength $spare_insts] spare cells"
    # the trial's database and netlist, for its equivalence with the patched RTL
    write_db $::env(STAGE_OUT).odb
    write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $::env(STAGE_OUT).v
    exit
}

# timing of the touched paths: global routes of the new and changed nets first
foreach inst [concat $start_insts $spare_insts] {
    $inst setDoNotTouch 1
}
proc touched_nets {} {
    set touched {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $::before $name] && [dict get $::before $name] eq $state} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
        if {![dict exists $::pins_before [$net getName]] || [dict get $::pins_before [$net getName]] ne $pins} {
            dict set touched [$net getName] $net
        }
    }
    return $touched
}
proc reroute_touched {} {
    set touched [touched_nets]
    global_route -start_incremental
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    clock_trunk_rules
    global_route -end_incremental
    return [dict size $touched]
}
source flow/trunk_repair.tcl
reroute_touched
estimate_parasitics -global_routing

# slew and load limits on the new nets: long ones get buffers, since their start-cell drivers keep
# their size
repair_design
detailed_placement
check_placement -verbose
reroute_touched
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "$eco_name: after the patch, setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
report_checks -path_delay max -group_path_count 5 -format end > $reports/${eco_name}_patch_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/${eco_name}_patch_hold.rpt

# repair: the start cells keep their size, so only new cells and new buffers change
if {$setup_slack < 0} { repair_timing -setup -skip_buffer_removal }
if {$hold_slack < 0} { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement -verbose

# routes of every touched net
set rerouted [reroute_touched]
puts "$eco_name: $rerouted nets rerouted"
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/${eco_name}_drc.rpt -verbose 1

# a route that stops with markers left goes on from its wires, which the router says may close it
proc drc_markers {report} {
    if {![file exists $report]} { error "eco: no router report $report" }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
for {set call 1} {$call <= 2 && [drc_markers $reports/${eco_name}_drc.rpt] > 0} {incr call} {
    puts "$eco_name: [drc_markers $reports/${eco_name}_drc.rpt] router markers left, routing call [expr {$call + 1}]"
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $reports/${eco_name}_drc.rpt -verbose 1
}
repair_trunk_wires $trunk_repair_rounds $reports/${eco_name}_drc.rpt

# the start cells return to their own placement status
foreach inst $start_insts {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
}

# fillers back in every gap
filler_placement $fill_masters
global_connect
check_placement -verbose

set added [expr {[llength [$block getInsts]] - [llength $start_insts]}]
puts "$eco_name: figures: patch [llength $patch_insts] cells, spares [llength $spare_insts] cells, removed [llength $eco_removed], nets rerouted $rerouted"
set figures [open $reports/${eco_name}_figures.txt w]
puts $figures "patch_cells [llength $patch_insts]"
puts $figures "spare_cells [llength $spare_insts]"
puts $figures "removed_cells [llength $eco_removed] $eco_removed"
puts $figures "fillers_removed $fillers"
puts $figures "nets_rerouted $rerouted"
close $figures

source flow/save.tcl
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $::env(STAGE_OUT).v
routed_parasitics $::env(STAGE_OUT).spef
set report_name $eco_name
source flow/route_report.tcl
