tests/unit/line_buffer_tb.sv
rtl/line_buffer.sv
rtl/sram_1024x64.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
tests/models/sram_macro_model.sv
tests/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
