source flow/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# legal rows with the flow's padding, so that the faults below are the only ones; a routed database
# is taken as it is
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} {
    set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
    detailed_placement
}

proc add_path {net layer points} {
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    $encoder newPath $layer ROUTED
    foreach {x y} $points { $encoder addPoint $x $y }
    $encoder end
}

# trunk: the mc_clk root feeds clock gates or the first buffer; one M3 wire in the keep-out, far
# from every pin, and one M2 stub on a load's pin, which is pin access
set root [[$block findBTerm mc_clk] getNet]
set keep_x [expr {round(($die_width - $keepout_size / 2) * $dbu)}]
set keep_y [expr {round(($die_height - $keepout_size / 2) * $dbu)}]
add_path $root [$tech findLayer M3] [list $keep_x $keep_y $keep_x [expr {$keep_y + 2000}]]
set pin [[lindex [$root getITerms] 0] getBBox]
set stub_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
add_path $root [$tech findLayer M2] [list [$pin xMin] $stub_y [expr {[$pin xMin] + 200}] $stub_y]
puts "fault: M3 trunk wire at ([expr {$keep_x / double($dbu)}], [expr {$keep_y / double($dbu)}]), M2 stub at a load pin"

# reserved track: a data net gets one M6 wire on a reserved track and one on the free track below it
set rule [dict get $reserved_tracks M6]
set pitch [expr {round([dict get $rule pitch] * $dbu)}]
set group [expr {$pitch * [dict get $rule period]}]
set track [expr {round([dict get $rule offset] * $dbu) + [dict get $rule index] * $pitch + 200 * $group}]
set data [$block findNet [[[$block findBTerm act0_valid] getNet] getName]]
add_path $data [$tech findLayer M6] [list 100000 $track 104000 $track]
add_path $data [$tech findLayer M6] [list 100000 [expr {$track - $pitch}] 104000 [expr {$track - $pitch}]]
puts "fault: M6 wire of [$data getName] on the reserved track at y [expr {$track / double($dbu)}]"

# padding: the nearest unpadded cells on both sides of one padded cell are pushed against it
set padded {}
foreach name $padded_masters { dict set padded $name 1 }
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [dict exists $padded [$master getName]]]
}
set moved 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells] - 1} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] lx0 lx1 left left_padded
        lassign [lindex $cells $i] x0 x1 center center_padded
        lassign [lindex $cells [expr {$i + 1}]] rx0 rx1 right right_padded
        if {!$center_padded || $left_padded || $right_padded || $lx1 == $x0 || $rx0 == $x1} continue
        lassign [$left getLocation] x y
        $left setLocation [expr {$x + $x0 - $lx1}] $y
        lassign [$right getLocation] x y
        $right setLocation [expr {$x - ($rx0 - $x1)}] $y
        puts "fault: [$left getName] and [$right getName] against padded [$center getName]"
        set moved 1
        break
    }
    if {$moved} break
}
if {!$moved} {
    error "fault: no padded cell with unpadded neighbours apart from it"
}

write_db $::env(FAULT_OUT)
