set pix_period 10.0

# pixel clock
create_clock -name pix_clk -period $pix_period [get_ports pix_in_clk]
set_clock_uncertainty -setup 0.3 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# forwarded output clock
create_generated_clock -name pix_out_clk -source [get_ports pix_in_clk] -divide_by 1 [get_ports pix_out_clk]
set_clock_uncertainty -setup 0.3 [get_clocks pix_out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_out_clk]
