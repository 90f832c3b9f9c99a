source flow/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)

# outline
set core_width [expr {floor(($die_width - 2 * $core_margin) / 0.054) * 0.054}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / 0.27) * 0.27}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]

# tracks and routing layers
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

# reserved tracks on the trunk layers: the other three in four stay as tracks, the fourth is blocked
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach {name rule} $reserved_tracks {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set pitch [expr {round([dict get $rule pitch] * $dbu)}]
    set offset [expr {round([dict get $rule offset] * $dbu)}]
    set half [expr {round([dict get $rule width] * $dbu / 2)}]
    set blockage_half [expr {round($reserved_blockage_width * $dbu / 2)}]
    set period [dict get $rule period]
    set index [dict get $rule index]
    if {[dict get $rule direction] eq "horizontal"} {
        set extent [expr {round($die_height * $dbu)}]
        set across [expr {round($die_width * $dbu)}]
        set other [$grid getGridPatternX 0]
    } else {
        set extent [expr {round($die_width * $dbu)}]
        set across [expr {round($die_height * $dbu)}]
        set other [$grid getGridPatternY 0]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    for {set i 0} {$i < $period} {incr i} {
        set origin [expr {$offset + $i * $pitch}]
        set count [expr {($extent - $origin - $half) / ($pitch * $period) + 1}]
        if {$i == $index} {
            for {set k 0} {$k < $count} {incr k} {
                set center [expr {$origin + $k * $pitch * $period}]
                if {[dict get $rule direction] eq "horizontal"} {
                    odb::dbObstruction_create $block $layer 0 [expr {$center - $blockage_half}] $across [expr {$center + $blockage_half}]
                } else {
                    odb::dbObstruction_create $block $layer [expr {$center - $blockage_half}] 0 [expr {$center + $blockage_half}] $across
                }
            }
            continue
        }
        if {[dict get $rule direction] eq "horizontal"} {
            $grid addGridPatternY $origin $count [expr {$pitch * $period}]
        } else {
            $grid addGridPatternX $origin $count [expr {$pitch * $period}]
        }
    }
    if {[dict get $rule direction] eq "horizontal"} {
        $grid addGridPatternX {*}$other
    } else {
        $grid addGridPatternY {*}$other
    }
}

# macros, with their pins on the M4 tracks
set macro_pin_pitch 0.048
foreach {name edge x orientation} $macro_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no macro instance $name"
    }
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$edge eq "south"} {
        set y [expr {ceil($core_margin / $macro_pin_pitch) * $macro_pin_pitch}]
    } else {
        set y [expr {floor(($core_top - $height) / $macro_pin_pitch) * $macro_pin_pitch}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
set unplaced [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { $inst getName } else continue
}]
if {[llength $unplaced]} {
    error "floorplan: macros without a place: $unplaced"
}

# keep-out corner
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
create_blockage -region $keepout
foreach name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}[lmap value $keepout { expr {round($value * $dbu)} }]
}

# rows end at the keep-out, so that taps and end caps stay out of it
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x keep_y
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} continue
    set row_site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] x y
    set sites [expr {($keep_x - $x) / $step}]
    set row_name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $row_name $row_site $x $y $orient HORIZONTAL $sites $step
}

source flow/save.tcl
