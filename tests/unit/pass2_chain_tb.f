tests/unit/pass2_chain_tb.sv
rtl/field_interp.sv
rtl/mpi_subtract.sv
rtl/cordic_vector.sv
rtl/phase_unwrap.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
