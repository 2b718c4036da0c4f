set tck_period 40.0

# jtag and scan shift clock
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.3 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
