tests/unit/pass2_timing_tb.sv
rtl/pass2_timing.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
