source flow/load.tcl
source flow/trunk_repair.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# the first trunk net, by name, with a load more than 4 um from its driver gets an M3 wire of 2 um
# half way between them, clear of every pin's reach
set target ""
foreach name [lsort [dict keys [clock_trunks]]] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok dx dy
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $dx) + abs($y - $dy) > 4 * $dbu} {
            set target $net
            set middle [list [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]]
            break
        }
    }
    if {$target ne ""} break
}
if {$target eq ""} {
    error "fault: no trunk net with a load more than 4 um from its driver"
}

lassign $middle x y
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2 * $dbu}]
$encoder end
puts [format "fault: M3 wire of %s at (%.3f, %.3f)" [$target getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

set strays [trunk_stray_nets [clock_trunks]]
if {[dict size $strays] != 1} {
    error "fault: [dict size $strays] trunk nets leave the trunk layers, where the fault makes one"
}
write_db $::env(FAULT_OUT)
