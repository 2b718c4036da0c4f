tests/unit/pix_tx_tb.sv
rtl/pass2_timing.sv
rtl/pix_tx.sv
rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
