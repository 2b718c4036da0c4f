# Functional mode at the chip's boundary, for a reader that times the chip as one cell by its Liberty view. The
# board's drivers and loads are the reader's own (constraints/environment.sdc gives those of sign-off), and the
# on-chip variation is the derate file written beside each view (doc/integration.rst).
set handoff [file dirname [info script]]
source $handoff/../clocks_pixel.sdc
source $handoff/../clocks_jtag.sdc
set_propagated_clock [all_clocks]

# the pixel clock reaches every pixel register through the clock mux
set_case_analysis 0 [get_ports test_mode]

source $handoff/ports_pixel.sdc
source $handoff/ports_jtag.sdc

# Outside shift mode scan_in meets only the heads of the chains, which the pixel clock captures. Sign-off bounds
# those paths to one TCK period ignoring clock latency (constraints/ports_jtag.sdc), which a cell model can't carry,
# so the reader times their hold and leaves their setup out.
set_false_path -setup -from [get_ports scan_in[*]] -to [get_clocks pix_clk]
