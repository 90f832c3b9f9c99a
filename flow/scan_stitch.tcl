# stitch the scan flops into chains by place: chains 0 to 14 share the mc_clk flops evenly, chain 15
# takes the hclk flops; a chain starts and ends at the north edge, where its ports are
set block [ord::get_db_block]

proc chain_order {flops} {
    # columns of equal count, each run down its left half and up its right half
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $by_x $half end]]
    return [concat $down $up]
}

set mc_numbers {}
for {set number 0} {$number < $scan_chains} {incr number} {
    lappend mc_numbers $number
}
set domains [list mc_clk $mc_numbers hclk [list $scan_chain_hclk]]
set chains {}
foreach {clock numbers} $domains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -real -index 1 $flops]
    set count [llength $numbers]
    set total [llength $flops]
    set start 0
    foreach number $numbers {
        set size [expr {$total / $count + ($number - [lindex $numbers 0] < $total % $count ? 1 : 0)}]
        set column [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size
        dict set chains $number [list $clock [lmap flop [chain_order $column] { lindex $flop 0 }]]
    }
}

file mkdir $::env(FLOW_REPORTS)
set order [open $::env(FLOW_REPORTS)/scan_chains.txt w]
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] clock flops
    puts $order "chain $number $clock [llength $flops] [lmap inst $flops { $inst getName }]"
    set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $previous
        }
    }

    # the port leaves its tie-off for the last flop
    set port [$block findBTerm "scan_out\[$number\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    while {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [lmap iterm [$tied getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] == 0} {
        set driver [lindex [$tied getITerms] 0]
        odb::dbNet_destroy $tied
        set tied "NULL"
        if {$driver eq ""} break
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue }]
        if {[llength $inputs] == 0} {
            odb::dbInst_destroy $inst
        } elseif {[llength $inputs] == 1} {
            set tied [[lindex $inputs 0] getNet]
            odb::dbInst_destroy $inst
        }
    }
    puts "scan chain $number: $clock, [llength $flops] flops"
}
close $order
