tests/unit/mpi_subtract_tb.sv
rtl/mpi_subtract.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
