tests/unit/cordic_vector_tb.sv
rtl/cordic_vector.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
