source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every DFFHQN becomes its scan twin SDFH of the same size and threshold, with SE on scan_en;
# reset synchronisers and synchroniser first stages stay plain and off the chains
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    if {[string match *sync_first* $name] || [regexp {^u_(mc|h)_reset\.} $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept plain: [lsort $kept]"

source flow/save.tcl
