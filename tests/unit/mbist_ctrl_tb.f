tests/unit/mbist_ctrl_tb.sv
rtl/dft_ctrl.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/jtag_tap.sv
rtl/mbist_ctrl.sv
rtl/sram_1024x64.sv
rtl/sram_256x64.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
tests/models/sg13g2_mux2_2.sv
tests/models/sram_macro_model.sv
tests/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
