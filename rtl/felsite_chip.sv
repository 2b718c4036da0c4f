module felsite_chip (
  input wire pix_in_clk,
  input wire pix_in_valid,
  input wire [15:0] pix_in_data,
  output wire pix_out_clk,
  output wire pix_out_valid,
  output wire [7:0] pix_out_data,
  input wire rst_n,
  input wire test_mode,
  input wire tck,
  input wire tms,
  input wire tdi,
  output wire tdo,
  input wire trst_n,
  input wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  wire pix_in_clk_core;
  wire pix_in_valid_core;
  wire [15:0] pix_in_data_core;
  wire pix_out_clk_core;
  wire pix_out_valid_core;
  wire [7:0] pix_out_data_core;
  wire rst_n_core;
  wire test_mode_core;
  wire tck_core;
  wire tms_core;
  wire tdi_core;
  wire tdo_core;
  wire tdo_enable_core;
  wire trst_n_core;
  wire [7:0] scan_in_core;
  wire [7:0] scan_out_core;

  felsite_core u_core (
    .pix_in_clk(pix_in_clk_core),
    .pix_in_valid(pix_in_valid_core),
    .pix_in_data(pix_in_data_core),
    .pix_out_clk(pix_out_clk_core),
    .pix_out_valid(pix_out_valid_core),
    .pix_out_data(pix_out_data_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .tck(tck_core),
    .tms(tms_core),
    .tdi(tdi_core),
    .tdo(tdo_core),
    .tdo_en(tdo_enable_core),
    .trst_n(trst_n_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core)
  );

  // sensor bus
  sg13g2_IOPadIn u_pad_pix_in_clk (.pad(pix_in_clk), .p2c(pix_in_clk_core));
  sg13g2_IOPadIn u_pad_pix_in_valid (.pad(pix_in_valid), .p2c(pix_in_valid_core));
  sg13g2_IOPadIn u_pad_pix_in_data_15 (.pad(pix_in_data[15]), .p2c(pix_in_data_core[15]));
  sg13g2_IOPadIn u_pad_pix_in_data_14 (.pad(pix_in_data[14]), .p2c(pix_in_data_core[14]));
  sg13g2_IOPadIn u_pad_pix_in_data_13 (.pad(pix_in_data[13]), .p2c(pix_in_data_core[13]));
  sg13g2_IOPadIn u_pad_pix_in_data_12 (.pad(pix_in_data[12]), .p2c(pix_in_data_core[12]));
  sg13g2_IOPadIn u_pad_pix_in_data_11 (.pad(pix_in_data[11]), .p2c(pix_in_data_core[11]));
  sg13g2_IOPadIn u_pad_pix_in_data_10 (.pad(pix_in_data[10]), .p2c(pix_in_data_core[10]));
  sg13g2_IOPadIn u_pad_pix_in_data_9 (.pad(pix_in_data[9]), .p2c(pix_in_data_core[9]));
  sg13g2_IOPadIn u_pad_pix_in_data_8 (.pad(pix_in_data[8]), .p2c(pix_in_data_core[8]));
  sg13g2_IOPadIn u_pad_pix_in_data_7 (.pad(pix_in_data[7]), .p2c(pix_in_data_core[7]));
  sg13g2_IOPadIn u_pad_pix_in_data_6 (.pad(pix_in_data[6]), .p2c(pix_in_data_core[6]));
  sg13g2_IOPadIn u_pad_pix_in_data_5 (.pad(pix_in_data[5]), .p2c(pix_in_data_core[5]));
  sg13g2_IOPadIn u_pad_pix_in_data_4 (.pad(pix_in_data[4]), .p2c(pix_in_data_core[4]));
  sg13g2_IOPadIn u_pad_pix_in_data_3 (.pad(pix_in_data[3]), .p2c(pix_in_data_core[3]));
  sg13g2_IOPadIn u_pad_pix_in_data_2 (.pad(pix_in_data[2]), .p2c(pix_in_data_core[2]));
  sg13g2_IOPadIn u_pad_pix_in_data_1 (.pad(pix_in_data[1]), .p2c(pix_in_data_core[1]));
  sg13g2_IOPadIn u_pad_pix_in_data_0 (.pad(pix_in_data[0]), .p2c(pix_in_data_core[0]));

  // host bus
  sg13g2_IOPadOut16mA u_pad_pix_out_clk (.pad(pix_out_clk), .c2p(pix_out_clk_core));
  sg13g2_IOPadOut16mA u_pad_pix_out_valid (.pad(pix_out_valid), .c2p(pix_out_valid_core));
  sg13g2_IOPadOut16mA u_pad_pix_out_data_7 (.pad(pix_out_data[7]), .c2p(pix_out_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_pix_out_data_6 (.pad(pix_out_data[6]), .c2p(pix_out_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_pix_out_data_5 (.pad(pix_out_data[5]), .c2p(pix_out_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_pix_out_data_4 (.pad(pix_out_data[4]), .c2p(pix_out_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_pix_out_data_3 (.pad(pix_out_data[3]), .c2p(pix_out_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_pix_out_data_2 (.pad(pix_out_data[2]), .c2p(pix_out_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_pix_out_data_1 (.pad(pix_out_data[1]), .c2p(pix_out_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_pix_out_data_0 (.pad(pix_out_data[0]), .c2p(pix_out_data_core[0]));

  // reset and test mode
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));

  // jtag
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  sg13g2_IOPadTriOut4mA u_pad_tdo (.pad(tdo), .c2p(tdo_core), .c2p_en(tdo_enable_core));

  // scan chains
  // the core reads scan_in only after scan stitching, so the input pads are kept
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(scan_in_core[4]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_5 (.pad(scan_in[5]), .p2c(scan_in_core[5]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_6 (.pad(scan_in[6]), .p2c(scan_in_core[6]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_7 (.pad(scan_in[7]), .p2c(scan_in_core[7]));
  sg13g2_IOPadOut4mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut4mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut4mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut4mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  sg13g2_IOPadOut4mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(scan_out_core[4]));
  sg13g2_IOPadOut4mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(scan_out_core[5]));
  sg13g2_IOPadOut4mA u_pad_scan_out_6 (.pad(scan_out[6]), .c2p(scan_out_core[6]));
  sg13g2_IOPadOut4mA u_pad_scan_out_7 (.pad(scan_out[7]), .c2p(scan_out_core[7]));

  // core supply
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();

  // pad ring supply
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();

endmodule
