tests/unit/phase_unwrap_tb.sv
rtl/phase_unwrap.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
