# Scan shift mode at the chip's boundary (test_mode 1): tck clocks every register, and the tester holds the pixel
# clock low. The board's drivers and loads are the reader's own, and the on-chip variation is the derate file
# written beside each view.
set handoff [file dirname [info script]]
source $handoff/../clocks_jtag.sdc
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports pix_in_clk]
source $handoff/ports_jtag.sdc

# The tester changes rst_n only between patterns, holds the sensor bus steady through a pattern and compares the
# host bus only after capture, so none of them has a budget against tck. Inside the chip sign-off bounds their paths
# to half a TCK period, ignoring clock latency (constraints/shift.sdc), which a cell model can't carry: at
# an input the clock latency inside would count as slack, and at a registered output the launch clock's latency
# would count against it. The reader leaves them out.
set_false_path -from [get_ports {rst_n pix_in_valid pix_in_data[*]}]
set_false_path -to [get_ports {pix_out_valid pix_out_data[*]}]

# pix_out_clk is tck forwarded through gates alone, so its bound from the rising edge, a whole period for the
# falling edge half a period later, is the same at the board.
set_max_delay $tck_period -ignore_clock_latency -to [get_ports pix_out_clk]
set_false_path -hold -to [get_ports pix_out_clk]
