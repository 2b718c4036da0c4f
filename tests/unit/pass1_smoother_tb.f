tests/unit/pass1_smoother_tb.sv
rtl/pix_rx.sv
rtl/cfg_regs.sv
rtl/tile_accum.sv
rtl/field_smoother.sv
rtl/sram_256x64.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
tests/models/sram_macro_model.sv
tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
