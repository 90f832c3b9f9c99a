source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# eight buffers in front of one SRAM clock pin, beside the macro's pin
set macro [$block findInst u_sc0.u_cache.u_rcc0.u_ram]
set pin [$macro findITerm clk]
set box [$pin getBBox]
set master [$db findMaster BUFx2_ASAP7_75t_R]
set net [$pin getNet]
$pin disconnect
for {set i 0} {$i < 8} {incr i} {
    set buffer [odb::dbInst_create $block $master fault_clock_delay_$i]
    $buffer setLocation [expr {[$box xMax] + 2000}] [expr {[$box yMin] / 270 * 270}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block fault_clock_delay_net_$i]
    [$buffer findITerm Y] connect $net
}
$pin connect $net
global_connect
puts "fault: [$macro getName]/clk behind eight buffers"

write_db $::env(FAULT_OUT)
