# sensor and host bus budgets, as in constraints/ports_pixel.sdc, which also bounds crossings between registers
# inside the chip that a reader of the views does not see
set sensor_bus [get_ports {pix_in_valid pix_in_data[*]}]
set host_bus [get_ports {pix_out_valid pix_out_data[*]}]

# sensor bus
set_input_delay -clock pix_clk -min 1.0 $sensor_bus
set_input_delay -clock pix_clk -max 4.5 $sensor_bus

# host bus
set_output_delay -clock pix_out_clk -min -1.0 $host_bus
set_output_delay -clock pix_out_clk -max 4.0 $host_bus

# The pixel reset is asynchronous and has no budget at the board. Inside the chip its path to the pixel reset
# synchronizer is bounded to one period, ignoring clock latency (constraints/ports_pixel.sdc), which a cell model
# can't carry: its check arcs count from the clock pin, so the latency inside would count as slack. The bound is
# sign-off's, and the reader leaves the port out.
set_false_path -from [get_ports rst_n]
