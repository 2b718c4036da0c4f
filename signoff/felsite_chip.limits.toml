# Felsite-MPI chip: the specification's limits.

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 25,400 cells at 18 CORDIC iterations, as first synthesized; this is a ceiling of twice that
cells = 50800

# static drop scales with current, so 2% at 1.25 times the workload's power is 1.6% at that power
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to TopMetal1, TopMetal2 is grid only
[routing]
top_layer = "TopMetal1"

# the chip is filled
[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# pixel clock, forwarded by the sensor
[[timing.clock]]
name = ["pix_clk", "pix_in_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# forwarded output clock, a generated clock on its own port
[[timing.clock]]
name = ["pix_out_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# JTAG clock, also the scan shift clock
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# sensor bus, against its forwarded clock at the pin
[[timing.port]]
name = ["pix_in_data*", "pix_in_valid"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

# host bus, against the forwarded output clock at its pin
[[timing.port]]
name = ["pix_out_data*", "pix_out_valid"]
modes = ["func", "bist"]
output_ns = [-1.0, 4.0]
against = "pin"

# JTAG and scan pins, in every mode
[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 45.0]
against = "pin"

# the kit's tri-state pads are characterized to 10 pF in all, their own pin included, so the board may load tdo with 9 pF
[[timing.port]]
name = ["tdo"]
load_ff = 9000.0

# board drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# the fourteen SRAMs at full size: 11 x 784.48 x 336.46 um plus 3 x 784.48 x 118.78 um
[[goal]]
figure = "macro_area_um2"
min = 3182000.0

# outline fixed at RTL freeze: 32 south pad slots set the width, 52% starting utilization the core height
[[goal]]
figure = "die_width_um"
max = 3205.0

[[goal]]
figure = "die_height_um"
max = 3580.0

[[goal]]
figure = "die_area_um2"
max = 11473900.0

# sustained run: pixel clocks per output pixel over the active part of each line
[[goal]]
figure = "bench_clocks_per_pixel"
max = 4.0

# worst last-input-beat to last-output-beat latency of any run, less 16 line times, in pixel clocks
[[goal]]
figure = "bench_max_latency_excess_clocks"
max = 64.0
