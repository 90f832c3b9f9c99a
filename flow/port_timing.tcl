foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
# the mean register arrival of each clock, as the port budgets count it
source /opt/signoff/sdc.tcl

# port groups of the limits: name, ports
set groups {
    act       {act0_* act1_*}
    throttle  {throttle0 throttle1}
    trr       {trr0_* trr1_*}
    tbl       {tbl_*}
    ahb       {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hrdata* hreadyout hresp}
    scan      {scan_in* scan_out*}
}

set out [open $::env(PORT_REPORT) w]
foreach clock {mc_clk hclk} {
    puts $out [join [list clock $clock [mean_clock_arrival $clock] [get_property [get_ports $clock] slew_max]] \t]
}
foreach {group patterns} $groups {
    foreach port [get_ports $patterns] {
        set direction [get_property $port direction]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set end [lindex [find_timing_paths $option $port -path_delay max -group_path_count 1] 0]
        if {$end eq ""} continue
        set points [get_property $end points]
        set at [get_property [lindex $points [expr {$direction eq "input" ? 0 : "end"}]] arrival]
        set clock [get_property $end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
        puts $out [join [list port $group $direction [get_full_name $port] [get_name $clock] [get_property $end slack] $at \
            [expr {[$end data_required_time] * 1e12}] [get_property $port slew_max] [get_full_name [get_property $end endpoint]]] \t]
    }
}
close $out
