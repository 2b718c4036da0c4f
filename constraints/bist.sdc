set constraints [file dirname [info script]]
source $constraints/clocks_pixel.sdc
source $constraints/clocks_jtag.sdc

# As in functional mode, the pixel clock reaches every pixel register through the clock mux.
set_case_analysis 0 [get_ports test_mode]

# Memory BIST owns every macro port in this mode, so the wrappers' multiplexers pass the BIST side. The BIST select
# is the controller's bist_active register.
set_case_analysis 1 [get_pins -of_objects [get_nets u_core.u_mbist.bist_active] -filter "direction == output"]

source $constraints/environment.sdc
source $constraints/ports_pixel.sdc
source $constraints/ports_jtag.sdc
