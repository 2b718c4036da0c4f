patience = 10

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the fault runs need a stuck bit chosen by plusarg
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tests/models/sram_macro_model.sv", "tests/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tests/models/sram_macro_model.sv", "tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "board reset, released through the pixel reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "JTAG reset, released through the tck reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "pix_in_valid", "pix_in_data"]
reason = "in test mode rst_n bypasses the reset synchronizers by design, and the tester holds rst_n and the sensor bus steady through each pattern"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.request", "u_core.u_mbist.done"]
reason = "BIST request level into the pixel domain and BIST done back to the TAP, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.pass"]
to = ["u_core.u_tap.status"]
reason = "the pass flags hold from before done rises, and the TAP samples them only when the synchronized done rises"

[[inserted]]
hold = { test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout scripts; test_mode 0 holds the scan enable off"

[[timing.macro_pin]]
name = ["u_pad_pix_out_*/pad", "u_pad_scan_out_*/pad", "u_pad_tdo/pad"]
reason = "the board's 10 pF load lies above the output pads' Liberty limits of 0.7 to 2.6 pF but within the range of their delay tables"

