source flow/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 straps are single tracks, VDD and VSS each on the second track of a group of four, in
# neighbouring groups: the grid generator keeps no strap on a track next to a blocked one
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {name rule} $reserved_tracks {
    set pitch [dict get $rule pitch]
    set width [dict get $rule width]
    set group [expr {$pitch * [dict get $rule period]}]
    set edge [expr {([dict get $rule direction] eq "horizontal" ? [$core yMin] : [$core xMin]) / double($dbu)}]
    set second [expr {[dict get $rule offset] + $pitch}]
    set first [expr {ceil(($edge - $second) / $group) * $group + $second}]
    dict set fine $name [dict create width $width spacing [expr {$group - $width}] \
        pitch [expr {$group * $fine_pitch_groups}] offset [expr {$first - $width / 2.0 - $edge}]]
}

# core grid, fed from the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
foreach name {M6 M7} {
    add_pdn_stripe -grid core -layer $name -width [dict get $fine $name width] -spacing [dict get $fine $name spacing] \
        -pitch [dict get $fine $name pitch] -offset [dict get $fine $name offset] -snap_to_grid
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# close cuts on V6 and V8 break the kit's spacing rules, so their pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
# the M7 straps end at the edge of the top M8 strap, so the V7 arrays keep one cut row clear of
# each edge of the M8 strap to leave their M7 enclosure
add_pdn_connect -grid core -layers {M7 M8} -max_rows 19
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macros: their M4 supply stripes join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M5 to M6: the kit's via rule for single-track M6 wires wants a one-track M5 wire as well, which
# the grid generator cannot build, so the fixed single-cut via goes on every crossing of one net
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via [$tech findVia VIA56]
foreach net {VDD VSS} {
    set verticals {}
    set horizontals {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            switch [[$box getTechLayer] getName] {
                M5 { lappend verticals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                M6 { lappend horizontals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
    }
    set count 0
    foreach v $verticals {
        lassign $v vx0 vy0 vx1 vy1
        set x [expr {($vx0 + $vx1) / 2}]
        foreach h $horizontals {
            lassign $h hx0 hy0 hx1 hy1
            if {$x < $hx0 || $x > $hx1 || $hy0 < $vy0 || $hy1 > $vy1} continue
            odb::dbSBox_create $wire $via $x [expr {($hy0 + $hy1) / 2}] STRIPE
            incr count
        }
    }
    puts "pdn: $count M5-M6 vias on $net"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

source flow/save.tcl
