source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# RVT cells take their SLVT twins until 34% of the cells are SLVT
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} continue
    if {[string match TAPCELL* $name]} continue
    lappend cells $inst
    if {$flavour eq "SL"} { incr slvt }
}
set wanted [expr {int(ceil(0.34 * [llength $cells]))}]
foreach inst $cells {
    if {$slvt >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![regsub {_R$} $name _SL twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr slvt
}
puts "fault: $slvt SLVT cells of [llength $cells]"

write_db $::env(FAULT_OUT)
