tests/unit/field_interp_tb.sv
rtl/field_interp.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
