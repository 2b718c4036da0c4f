set sensor_bus [get_ports {pix_in_valid pix_in_data[*]}]
set host_bus [get_ports {pix_out_valid pix_out_data[*]}]

# sensor bus
set_input_delay -clock pix_clk -min 1.0 $sensor_bus
set_input_delay -clock pix_clk -max 4.5 $sensor_bus

# host bus
set_output_delay -clock pix_out_clk -min -1.0 $host_bus
set_output_delay -clock pix_out_clk -max 4.0 $host_bus

# The pixel reset is asynchronous, and outside test mode it meets only the pixel reset synchronizer.
# Bound it to one pixel clock period and drop its hold check, which has no clock to refer to.
set_max_delay $pix_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# registers of the TAP, the only ones that tck clocks outside test mode
set jtag_registers {}
foreach register [all_registers] {
  if {[string match u_core.u_tap.* [get_full_name $register]]} {
    lappend jtag_registers $register
  }
}

# The BIST request and the status cross between the TAP and the pixel clock through synchronizers, and the pass flags
# are sampled only once the synchronized done has risen. Bound each crossing to one pixel clock period and drop its
# hold check.
set_max_delay $pix_period -ignore_clock_latency -from $jtag_registers -to [get_clocks pix_clk]
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to $jtag_registers
set_false_path -hold -from $jtag_registers -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to $jtag_registers

# Outside shift mode the scan chains carry no data, but scan_in still meets the pixel-clock registers at the heads
# of the chains. Bound those paths to one TCK period, which leaves them the time they have in shift mode, and keep
# their hold checks. scan_out is held low by test_mode there, so no pixel-clock path reaches it.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports scan_in[*]] -to [get_clocks pix_clk]
