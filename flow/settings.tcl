# kit views
# the abstracts are the flow platform's, which sign-off reads too: the kit's own technology LEF names other via rules
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_lef/sg13g2_stdcell.lef \
  $platform_lef/sg13g2_io.lef \
  $platform_lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $platform_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
set top felsite_chip

# grids of the kit
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_x_pitch 0.48
set track_y_pitch 0.42
set manufacturing_grid 0.005

# pad ring
set pad_order_file [file join [file dirname [info script]] pad_order.csv]
set io_site IOLibSite
set io_site_width 1.0
set io_corner_site IOLibCSite
set io_corner sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set io_offset 140.0
set io_length 180.0
set pad_width 80.0
set supply_pad_pattern {^sg13g2_IOPad(IO)?V(dd|ss)$}
# a supply pad that abuts an input pad fails Cnt.b, so every supply pad boundary gets a 1 um filler
set supply_pad_gap 1.0

# die and core
# the south row is full with 32 pads, five fillers, two corners and the bond pad bands
set die_width 3205.0
set core_ring_space 35.0
set macro_area 3182960.0
# cells of the netlist with every flop as its scan twin, as the floorplan stage prints it
set stdcell_area 536600.0
set utilization 0.52
set core_llx [expr {ceil(($io_offset + $io_length + $core_ring_space) / $site_width) * $site_width}]
set core_lly [expr {ceil(($io_offset + $io_length + $core_ring_space) / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * ($io_offset + $io_length + $core_ring_space)) / $site_width) * $site_width}]
set core_height [expr {ceil(($macro_area + $stdcell_area) / $utilization / $core_width / $row_height) * $row_height}]
set die_height [expr {ceil($core_lly + $core_height + $io_offset + $io_length + $core_ring_space)}]

# macros
set macro_halo 10.0
set macro_channel 120.0
set macro_gap 20.0
# banks listed south to north, R0 over MX makes a pair face to face
set lbuf_west {0 MX 1 R0 2 MX 3 R0 4 MX 5 R0}
set lbuf_east {6 R0 7 MX 8 R0 9 MX 10 R0}
set spine_stack {u_field R0 u_stats_1 MX u_stats_2 R0}
set spine_north_band 300.0
set south_band {u_rx west u_tx east}

# routing layers
set signal_layers Metal1-TopMetal1
set top_signal_layer TopMetal1
set grid_only_layer TopMetal2

# power grid
set core_ring_width 10.0
set core_ring_spacing 5.0
set core_ring_offset 4.0
set rail_width 0.44
set pad_strap_inset 7.5
set tm1_strap_width 6.0
set tm1_strap_pitch 100.0
set tm1_strap_offset 20.0
set tm2_strap_width 16.0
set tm2_strap_pitch 100.0
set tm2_strap_offset 20.0
set macro_m5_width 2.4
set macro_m5_pitch 16.0
set macro_m5_offset 3.0

# placement
set place_density 0.60
set global_place_options {-timing_driven}
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1}
set wire_rc_layer Metal3
set clock_rc_layer Metal4
set picture_width 2400
