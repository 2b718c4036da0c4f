tests/unit/field_smoother_tb.sv
rtl/field_smoother.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
