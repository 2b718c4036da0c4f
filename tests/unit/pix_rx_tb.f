tests/unit/pix_rx_tb.sv
rtl/pix_rx.sv
