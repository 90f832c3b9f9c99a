# speed grade: 6400 (DDR5-6400, mc_clk at 800 MHz) or 7200 (DDR5-7200, 900 MHz); the 7200 grade
# shares every setting but those that its reports call for, set by stage below with the reason
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 6400}]

# kit
set platform $::env(PLATFORM_DIR)
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set signal_layers {M2 M7}

# floorplan: the synthesis at 32 miss entries gives 4,916 um2 of cells; with 11,842 um2 of macros and
# about 160 um2 of taps and end caps they fill 52% of a 255.4 x 127.7 um core; the height keeps the keep-out's edge clear of the nearest rail
set die_width 257.6
set die_height 129.9
set core_margin 1.08
set utilization_range {0.50 0.62}
set keepout_size 18.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
# reserved tracks are blocked by a line this wide on their centre; every shape keeps its spacing
# from it, so the track's band stays empty
set reserved_blockage_width 0.002

# macros: instance, edge, left x, orientation (MY faces east, R0 faces west); the GCT pairs stand
# side by side, since two 84 um macros do not fit one above the other, and the RCC pairs share
# their columns, the north one clear of the keep-out
set macro_places {
    u_sc0.u_group.u_gct0.u_ram  south  22.0    MY
    u_sc0.u_group.u_gct1.u_ram  south  56.72   R0
    u_sc1.u_group.u_gct0.u_ram  north  79.44   MY
    u_sc1.u_group.u_gct1.u_ram  north  114.16  R0
    u_sc1.u_cache.u_rcc0.u_ram  north  136.88  MY
    u_sc1.u_cache.u_rcc1.u_ram  north  199.63  R0
    u_sc0.u_cache.u_rcc0.u_ram  south  158.88  MY
    u_sc0.u_cache.u_rcc1.u_ram  south  221.63  R0
}
set macro_halo 2.0

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set fine_pitch_groups 10
set m8_width 1.6
set m8_pitch 10.8
# the top M8 strap ends 0.5 um below the core edge, where the M7 straps end, so that its V7 cuts
# keep their M7 enclosure
set m8_offset 2.2
set m9_width 1.6
set m9_pitch 21.6
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# pins: edge, stretch along it in microns, ports
set pin_hor_layer M4
set pin_ver_layer M5
set pin_regions {
    left   {2 126}   {act0_valid act0_victim act0_* throttle0 trr0_* act1_valid act1_victim act1_* throttle1 trr1_*}
    bottom {76 156}  {tbl_*}
    top    {2 73}    {mc_clk hclk mc_rst_n hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hrdata* hreadyout hresp scan_en test_mode scan_in* scan_out*}
}

# scan
set scan_chains 15
set scan_chain_hclk 15

# placement
set place_density 0.62
set place_seed 1

# clock tree: LVT buffers, limits in ps at the slow corner
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# an SRAM clock pin loads as much as some fifty flops
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 60
set clock_leaf_layers {M3 M4}
# M6 and M7 take no width between 0.032 and 0.16 um (the LEF's width table), so the trunk rule
# keeps the width and widens the spacing: above the layer's 0.032 um it keeps the neighbouring free
# track empty, and up to 0.047 um it can be had beside a reserved track's 2 nm blockage
set clock_trunk_spacing 0.046
set hold_margin 5

# global route: the capacity each signal layer keeps back for detailed routing
set route_adjustment 0.25

# eco: rounds of rerouting trunk nets that left the trunk layers
set trunk_repair_rounds 3

# final
# fillers of each threshold, so that every gap matches the implant of its neighbours
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
