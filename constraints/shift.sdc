set constraints [file dirname [info script]]
source $constraints/clocks_jtag.sdc

# In test mode the clock mux gives tck to every register. The scan enable (tms) is left free, so that its
# switching is timed to every scan flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

# The tester holds the pixel clock low in test mode, which takes it off the clock mux's unselected input.
set_case_analysis 0 [get_ports pix_in_clk]

source $constraints/environment.sdc
source $constraints/ports_jtag.sdc

# In test mode rst_n bypasses the reset synchronizer and resets every pixel register at once. The tester changes it
# only between patterns, so bound it to half a TCK period and drop its hold check.
set_max_delay [expr {0.5 * $tck_period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The tester holds the sensor bus steady through a pattern and compares the host bus only after capture.
# Bound both to half a TCK period and drop their hold checks, instead of giving them a budget against tck.
set pixel_inputs [get_ports {pix_in_valid pix_in_data[*]}]
set pixel_outputs [get_ports {pix_out_valid pix_out_data[*]}]
set_max_delay [expr {0.5 * $tck_period}] -ignore_clock_latency -from $pixel_inputs
set_max_delay [expr {0.5 * $tck_period}] -ignore_clock_latency -to $pixel_outputs
set_false_path -hold -from $pixel_inputs
set_false_path -hold -to $pixel_outputs

# In test mode pix_out_clk is tck itself, forwarded. The bound counts from the rising edge, so the falling edge,
# which starts half a period later, needs a whole period.
set_max_delay $tck_period -ignore_clock_latency -to [get_ports pix_out_clk]
set_false_path -hold -to [get_ports pix_out_clk]
