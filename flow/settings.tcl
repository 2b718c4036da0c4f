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

# routing and finishing
set clock_layers $signal_layers
# capacity left to the router on crowded lower layers, so that detailed routing finds room
set route_layer_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set bond_pad bondpad_70x70
set bond_pad_lef $platform_lef/$bond_pad.lef
# the bond pad sits outside each pad's pad pin, centred on the 80 um pad
set bond_pad_offset {5.0 -70.0}
set layer_map $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
set cell_gds [list \
  $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit/sg13g2_io/gds/sg13g2_io.gds \
  $kit/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
  $kit/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/gds/$bond_pad.gds]
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# clock tree and repair
# the kit's fanout limit, which binds the clock and scan enable trees too
set max_fanout 8
set scan_enable_net u_core.u_dft.scan_enable
set scan_enable_buffer sg13g2_buf_4
set scan_enable_root_buffer sg13g2_buf_8
set cts_max_skew 0.15
set cts_small_net_buffer sg13g2_buf_4
set repair_modes {func shift bist}
set repair_setup_margin 0.1
# 0.03 ns into the SRAMs left nothing once extracted
set repair_hold_margin 0.1
set host_bus_ports {pix_out_valid pix_out_data[*]}
set host_bus_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}

# hand-off views
set typ_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]
# the extraction rules are nominal; sign-off scales their capacitance for the slow and fast corners itself
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# engineering change on the routed database
# The repair aims 0.2 ns clear of setup, so that the routed chip keeps at least the 0.146 ns that run f3 left
# for integration.
set eco_setup_margin 0.2
# sign-off timed the sensor bus input hold 0.03 ns tighter than the router's own extraction, and a first run
# missed it by 3 ps with a margin of 0.03
set eco_hold_margin 0.08
