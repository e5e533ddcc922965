module muslin_chip #(
  parameter int NUM_TONES = 3
) (
  input  logic [11:0] adc_hi,
  input  logic [11:0] adc_lo,
  input  logic        adc_clk,

  output logic [7:0]  port_data,
  output logic        port_valid,
  output logic        port_clk,
  input  logic        port_ready,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        point_sync,
  input  logic        ref_flag,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        irq
);

  logic [11:0] adc_hi_core;
  logic [11:0] adc_lo_core;
  logic        adc_clk_core;
  logic [7:0]  port_data_core;
  logic        port_valid_core;
  logic        port_clk_core;
  logic        port_ready_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        clk_core_core;
  logic        rst_n_core;
  logic        point_sync_core;
  logic        ref_flag_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        irq_core;
  logic [7:0]  scan_out_core;

  muslin_core #(
    .NUM_TONES (NUM_TONES)
  ) u_core (
    .clk_core   (clk_core_core),
    .rst_n      (rst_n_core),
    .adc_clk    (adc_clk_core),
    .adc_hi     (adc_hi_core),
    .adc_lo     (adc_lo_core),
    .point_sync (point_sync_core),
    .ref_flag   (ref_flag_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .port_clk   (port_clk_core),
    .port_data  (port_data_core),
    .port_valid (port_valid_core),
    .port_ready (port_ready_core),
    .irq        (irq_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (adc_hi_core[7:0]),
    .scan_out   (scan_out_core)
  );

  // scan_out reaches the pins through the port_data mux inside the core
  logic unused_scan_out;

  assign unused_scan_out = ^scan_out_core;

  // pad supply pins are left to the layout's global connections

  // west edge, north to south
  sg13g2_IOPadIn u_pad_adc_hi_11 (.pad (adc_hi[11]), .p2c (adc_hi_core[11]));
  sg13g2_IOPadIn u_pad_adc_hi_10 (.pad (adc_hi[10]), .p2c (adc_hi_core[10]));
  sg13g2_IOPadIn u_pad_adc_hi_9 (.pad (adc_hi[9]), .p2c (adc_hi_core[9]));
  sg13g2_IOPadIn u_pad_adc_hi_8 (.pad (adc_hi[8]), .p2c (adc_hi_core[8]));
  sg13g2_IOPadIn u_pad_adc_hi_7 (.pad (adc_hi[7]), .p2c (adc_hi_core[7]));
  sg13g2_IOPadIn u_pad_adc_hi_6 (.pad (adc_hi[6]), .p2c (adc_hi_core[6]));
  sg13g2_IOPadIn u_pad_adc_hi_5 (.pad (adc_hi[5]), .p2c (adc_hi_core[5]));
  sg13g2_IOPadIn u_pad_adc_hi_4 (.pad (adc_hi[4]), .p2c (adc_hi_core[4]));
  sg13g2_IOPadIn u_pad_adc_hi_3 (.pad (adc_hi[3]), .p2c (adc_hi_core[3]));
  sg13g2_IOPadIn u_pad_adc_hi_2 (.pad (adc_hi[2]), .p2c (adc_hi_core[2]));
  sg13g2_IOPadIn u_pad_adc_hi_1 (.pad (adc_hi[1]), .p2c (adc_hi_core[1]));
  sg13g2_IOPadIn u_pad_adc_hi_0 (.pad (adc_hi[0]), .p2c (adc_hi_core[0]));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w ();
  sg13g2_IOPadIn u_pad_adc_clk (.pad (adc_clk), .p2c (adc_clk_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  sg13g2_IOPadIn u_pad_adc_lo_0 (.pad (adc_lo[0]), .p2c (adc_lo_core[0]));
  sg13g2_IOPadIn u_pad_adc_lo_1 (.pad (adc_lo[1]), .p2c (adc_lo_core[1]));
  sg13g2_IOPadIn u_pad_adc_lo_2 (.pad (adc_lo[2]), .p2c (adc_lo_core[2]));

  // south edge, west to east
  sg13g2_IOPadIn u_pad_adc_lo_3 (.pad (adc_lo[3]), .p2c (adc_lo_core[3]));
  sg13g2_IOPadIn u_pad_adc_lo_4 (.pad (adc_lo[4]), .p2c (adc_lo_core[4]));
  sg13g2_IOPadIn u_pad_adc_lo_5 (.pad (adc_lo[5]), .p2c (adc_lo_core[5]));
  sg13g2_IOPadIn u_pad_adc_lo_6 (.pad (adc_lo[6]), .p2c (adc_lo_core[6]));
  sg13g2_IOPadIn u_pad_adc_lo_7 (.pad (adc_lo[7]), .p2c (adc_lo_core[7]));
  sg13g2_IOPadIn u_pad_adc_lo_8 (.pad (adc_lo[8]), .p2c (adc_lo_core[8]));
  sg13g2_IOPadIn u_pad_adc_lo_9 (.pad (adc_lo[9]), .p2c (adc_lo_core[9]));
  sg13g2_IOPadIn u_pad_adc_lo_10 (.pad (adc_lo[10]), .p2c (adc_lo_core[10]));
  sg13g2_IOPadIn u_pad_adc_lo_11 (.pad (adc_lo[11]), .p2c (adc_lo_core[11]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s2 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s2 ();

  // east edge, south to north
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e ();
  sg13g2_IOPadIn      u_pad_spi_sclk   (.pad (spi_sclk),   .p2c (spi_sclk_core));
  sg13g2_IOPadIn      u_pad_spi_cs_n   (.pad (spi_cs_n),   .p2c (spi_cs_n_core));
  sg13g2_IOPadIn      u_pad_spi_mosi   (.pad (spi_mosi),   .p2c (spi_mosi_core));
  sg13g2_IOPadIn      u_pad_port_ready (.pad (port_ready), .p2c (port_ready_core));
  sg13g2_IOPadOut30mA u_pad_port_valid (.pad (port_valid), .c2p (port_valid_core));
  sg13g2_IOPadOut30mA u_pad_port_data_0 (.pad (port_data[0]), .c2p (port_data_core[0]));
  sg13g2_IOPadOut30mA u_pad_port_data_1 (.pad (port_data[1]), .c2p (port_data_core[1]));
  sg13g2_IOPadOut30mA u_pad_port_data_2 (.pad (port_data[2]), .c2p (port_data_core[2]));
  sg13g2_IOPadOut30mA u_pad_port_data_3 (.pad (port_data[3]), .c2p (port_data_core[3]));
  sg13g2_IOPadOut30mA u_pad_port_clk   (.pad (port_clk),   .c2p (port_clk_core));
  sg13g2_IOPadOut30mA u_pad_port_data_4 (.pad (port_data[4]), .c2p (port_data_core[4]));
  sg13g2_IOPadOut30mA u_pad_port_data_5 (.pad (port_data[5]), .c2p (port_data_core[5]));
  sg13g2_IOPadOut30mA u_pad_port_data_6 (.pad (port_data[6]), .c2p (port_data_core[6]));
  sg13g2_IOPadOut30mA u_pad_port_data_7 (.pad (port_data[7]), .c2p (port_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_spi_miso   (.pad (spi_miso),   .c2p (spi_miso_core));
  sg13g2_IOPadOut4mA  u_pad_irq        (.pad (irq),        .c2p (irq_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

  // north edge, west to east
  sg13g2_IOPadIn u_pad_test_mode  (.pad (test_mode),  .p2c (test_mode_core));
  // scan_en has no load until scan insertion, so its pad is kept
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_core));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n ();
  sg13g2_IOPadIn u_pad_clk_core   (.pad (clk_core),   .p2c (clk_core_core));
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n ();
  sg13g2_IOPadIn u_pad_rst_n      (.pad (rst_n),      .p2c (rst_n_core));
  sg13g2_IOPadIn u_pad_point_sync (.pad (point_sync), .p2c (point_sync_core));
  sg13g2_IOPadIn u_pad_ref_flag   (.pad (ref_flag),   .p2c (ref_flag_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

endmodule
