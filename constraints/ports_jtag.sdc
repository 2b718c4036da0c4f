set jtag_inputs [get_ports {tms tdi scan_in[*]}]
set jtag_outputs [get_ports {tdo scan_out[*]}]

# jtag and scan pins
set_input_delay -clock tck -min 0.0 $jtag_inputs
set_input_delay -clock tck -max [expr {0.5 * $tck_period}] $jtag_inputs
set_output_delay -clock tck -min 0.0 $jtag_outputs
set_output_delay -clock tck -max [expr {0.45 * $tck_period}] $jtag_outputs

# The JTAG reset is asynchronous and meets only the reset synchronizer of the TAP.
# Bound it to half a TCK period and drop its hold check, which has no clock to refer to.
set_max_delay [expr {0.5 * $tck_period}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
