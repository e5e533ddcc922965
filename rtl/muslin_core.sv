module muslin_core #(
  parameter int NUM_TONES = 3
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        adc_clk,
  input  logic [11:0] adc_hi,
  input  logic [11:0] adc_lo,
  input  logic        point_sync,
  input  logic        ref_flag,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        port_clk,
  output logic [7:0]  port_data,
  output logic        port_valid,
  input  logic        port_ready,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_TABLES = 2 * NUM_TONES;
  localparam int NUM_MIXERS = (NUM_TONES + 1) / 2;

  // clocks and resets
  logic clk_free;
  logic clk_corr;
  logic clk_engine;
  logic clk_buf;
  logic clk_reg;
  logic clk_bist;
  logic corr_clock_on;
  logic adc_clk_int;
  logic spi_clk_int;
  logic core_rst_n;
  logic dp_rst_n;
  logic adc_rst_n;
  logic launch_cycle;

  // configuration
  logic                       dp_reset;
  logic [15:0]                line_points;
  logic [12:0]                point_samples;
  logic [23:0]                point_recip;
  logic [11:0]                temperature;
  logic [4*NUM_TONES-1:0]     unwrap_shift;
  logic [NUM_TONES-1:0][31:0] tone_freq;

  // capture and FIFO
  logic [3:0]   read_gray;
  logic [3:0]   write_gray;
  logic [215:0] fifo_words;
  logic         sample_valid;
  logic [11:0]  sample_hi;
  logic [11:0]  sample_lo;
  logic         sample_ref;
  logic         sample_sync_edge;
  logic         sample_gap;
  logic         overrun;

  // tones and correlator
  logic [2*NUM_MIXERS*12-1:0] tone_cos;
  logic [2*NUM_MIXERS*12-1:0] tone_sin;
  logic                       corr_busy;
  logic                       line_active;
  logic                       line_done;
  logic                       sync_ignored;
  logic                       dump_valid;
  logic [NUM_TABLES*36-1:0]   dump_i;
  logic [NUM_TABLES*36-1:0]   dump_q;
  logic                       sat_hi;
  logic                       sat_lo;
  logic                       ref_all;
  logic                       ref_any;
  logic                       line_start;
  logic                       gap_in_point;
  logic [15:0]                point_index;
  logic [3:0]                 line_index;

  // engine and tables
  logic                       engine_busy;
  logic [NUM_TABLES-1:0]      table_men;
  logic [NUM_TABLES-1:0]      table_wen;
  logic [NUM_TABLES*9-1:0]    table_addr;
  logic [NUM_TABLES*16-1:0]   table_wdata;
  logic [NUM_TABLES-1:0][15:0] table_rdata;
  logic                       tbl_req;
  logic                       tbl_write;
  logic [3:0]                 tbl_sel;
  logic [8:0]                 tbl_addr;
  logic [15:0]                tbl_wdata;
  logic                       tbl_ack;
  logic [15:0]                tbl_rdata;
  logic                       rec_valid;
  logic [63:0]                rec_data;
  logic                       rec_last;
  logic                       line_written;
  logic [NUM_TABLES-1:0]      ref_valid;

  // buffer and port
  logic                  buffer_overflow;
  logic [10:0]           buffer_level;
  logic                  buf_busy;
  logic                  port_busy;
  logic                  stage_valid;
  logic [63:0]           stage_record;
  logic                  take;
  logic [1:0]            buffer_men;
  logic                  buffer_wen;
  logic [8:0]            buffer_addr;
  logic [63:0]           buffer_wdata;
  logic [1:0][63:0]      buffer_rdata;
  logic [7:0]            port_data_out;

  // SPI and registers
  logic        request_toggle;
  logic [7:0]  hold_command;
  logic [31:0] hold_data;
  logic        ack_toggle;
  logic [31:0] read_data;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // BIST
  logic                  bist_start;
  logic                  bist_busy;
  logic                  bist_done;
  logic                  bist_pass;
  logic [NUM_TABLES+1:0] bist_fail;
  logic                  bist_en;
  logic                  bist_men;
  logic                  bist_wen;
  logic [8:0]            bist_addr;
  logic                  bist_wdata;

  clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .adc_clk        (adc_clk),
    .spi_sclk       (spi_sclk),
    .test_mode      (test_mode),
    .dp_reset       (dp_reset),
    .corr_enable    (corr_busy),
    .engine_enable  (engine_busy),
    .dump_waiting   (dump_valid),
    .table_request  (tbl_req),
    .buffer_enable  (buf_busy),
    .register_write (reg_write),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .clk_free       (clk_free),
    .clk_corr       (clk_corr),
    .clk_engine     (clk_engine),
    .clk_buf        (clk_buf),
    .clk_reg        (clk_reg),
    .clk_bist       (clk_bist),
    .corr_clock_on  (corr_clock_on),
    .adc_clk_int    (adc_clk_int),
    .spi_clk_int    (spi_clk_int),
    .core_rst_n     (core_rst_n),
    .dp_rst_n       (dp_rst_n),
    .adc_rst_n      (adc_rst_n),
    .port_clk       (port_clk),
    .launch_cycle   (launch_cycle)
  );

  // capture, FIFO, tones, correlator
  adc_capture u_adc_capture (
    .adc_clk    (adc_clk_int),
    .adc_rst_n  (adc_rst_n),
    .test_mode  (test_mode),
    .adc_hi     (adc_hi),
    .adc_lo     (adc_lo),
    .point_sync (point_sync),
    .ref_flag   (ref_flag),
    .read_gray  (read_gray),
    .write_gray (write_gray),
    .fifo_words (fifo_words)
  );

  sample_fifo_read u_sample_fifo_read (
    .clk_free         (clk_free),
    .dp_rst_n         (dp_rst_n),
    .test_mode        (test_mode),
    .write_gray       (write_gray),
    .fifo_words       (fifo_words),
    .read_gray        (read_gray),
    .sample_valid     (sample_valid),
    .sample_hi        (sample_hi),
    .sample_lo        (sample_lo),
    .sample_ref       (sample_ref),
    .sample_sync_edge (sample_sync_edge),
    .sample_gap       (sample_gap),
    .overrun          (overrun)
  );

  tone_gen #(
    .NUM_TONES (NUM_TONES)
  ) u_tone_gen (
    .clk_free     (clk_free),
    .clk_corr     (clk_corr),
    .dp_rst_n     (dp_rst_n),
    .test_mode    (test_mode),
    .table_enable (corr_clock_on),
    .sample_valid (sample_valid),
    .tone_freq    (tone_freq),
    .tone_cos     (tone_cos),
    .tone_sin     (tone_sin)
  );

  correlator #(
    .NUM_TONES (NUM_TONES)
  ) u_correlator (
    .clk_free         (clk_free),
    .clk_corr         (clk_corr),
    .dp_rst_n         (dp_rst_n),
    .test_mode        (test_mode),
    .sample_valid     (sample_valid),
    .sample_hi        (sample_hi),
    .sample_lo        (sample_lo),
    .sample_ref       (sample_ref),
    .sample_sync_edge (sample_sync_edge),
    .sample_gap       (sample_gap),
    .line_points      (line_points),
    .point_samples    (point_samples),
    .tone_cos         (tone_cos),
    .tone_sin         (tone_sin),
    .corr_busy        (corr_busy),
    .line_active      (line_active),
    .line_done        (line_done),
    .sync_ignored     (sync_ignored),
    .dump_valid       (dump_valid),
    .dump_i           (dump_i),
    .dump_q           (dump_q),
    .sat_hi           (sat_hi),
    .sat_lo           (sat_lo),
    .ref_all          (ref_all),
    .ref_any          (ref_any),
    .line_start       (line_start),
    .gap_in_point     (gap_in_point),
    .point_index      (point_index),
    .line_index       (line_index)
  );

  // phase engine and range-walk tables
  phase_engine #(
    .NUM_TONES (NUM_TONES)
  ) u_phase_engine (
    .clk_engine    (clk_engine),
    .clk_free      (clk_free),
    .dp_rst_n      (dp_rst_n),
    .test_mode     (test_mode),
    .engine_busy   (engine_busy),
    .dump_valid    (dump_valid),
    .dump_i        (dump_i),
    .dump_q        (dump_q),
    .sat_hi        (sat_hi),
    .sat_lo        (sat_lo),
    .ref_all       (ref_all),
    .ref_any       (ref_any),
    .line_start    (line_start),
    .line_last     (line_done),
    .gap_in_point  (gap_in_point),
    .point_index   (point_index),
    .line_index    (line_index),
    .overrun       (overrun),
    .point_recip   (point_recip),
    .temperature   (temperature),
    .unwrap_shift  (unwrap_shift),
    .table_men     (table_men),
    .table_wen     (table_wen),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_sel       (tbl_sel),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .ref_valid     (ref_valid)
  );

  assign line_written = rec_valid & rec_last;

  for (genvar t = 0; t < NUM_TABLES; t++) begin : g_table_sram
    sram_512x16 u_sram (
      .clk        (clk_engine),
      .men        (table_men[t]),
      .wen        (table_wen[t]),
      .addr       (table_addr[t*9 +: 9]),
      .wdata      (table_wdata[t*16 +: 16]),
      .rdata      (table_rdata[t]),
      .bist_clk   (clk_bist),
      .bist_en    (bist_en),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_addr  (bist_addr),
      .bist_wdata ({16{bist_wdata}})
    );
  end

  // point buffer and output port
  point_buffer u_point_buffer (
    .clk          (clk_buf),
    .rst_n        (dp_rst_n),
    .record_valid (rec_valid),
    .record       (rec_data),
    .overflow     (buffer_overflow),
    .level        (buffer_level),
    .port_busy    (port_busy),
    .buf_busy     (buf_busy),
    .stage_valid  (stage_valid),
    .stage_record (stage_record),
    .take         (take),
    .sram_men     (buffer_men),
    .sram_wen     (buffer_wen),
    .sram_addr    (buffer_addr),
    .sram_wdata   (buffer_wdata),
    .sram_rdata   (buffer_rdata)
  );

  for (genvar b = 0; b < 2; b++) begin : g_buffer_sram
    sram_512x64 u_sram (
      .clk        (clk_buf),
      .men        (buffer_men[b]),
      .wen        (buffer_wen),
      .addr       (buffer_addr),
      .wdata      (buffer_wdata),
      .rdata      (buffer_rdata[b]),
      .bist_clk   (clk_bist),
      .bist_en    (bist_en),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_addr  (bist_addr),
      .bist_wdata ({64{bist_wdata}})
    );
  end

  port_tx u_port_tx (
    .clk          (clk_buf),
    .rst_n        (dp_rst_n),
    .launch_cycle (launch_cycle),
    .port_ready   (port_ready),
    .stage_valid  (stage_valid),
    .stage_record (stage_record),
    .take         (take),
    .port_data    (port_data_out),
    .port_valid   (port_valid),
    .busy         (port_busy)
  );

  // SPI slave and registers
  spi_slave u_spi_slave (
    .spi_clk        (spi_clk_int),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .request_toggle (request_toggle),
    .hold_command   (hold_command),
    .hold_data      (hold_data),
    .ack_toggle     (ack_toggle),
    .read_data      (read_data)
  );

  spi_core_side u_spi_core_side (
    .clk            (clk_free),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .spi_cs_n       (spi_cs_n),
    .request_toggle (request_toggle),
    .hold_command   (hold_command),
    .hold_data      (hold_data),
    .ack_toggle     (ack_toggle),
    .read_data      (read_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  reg_bank #(
    .NUM_TONES (NUM_TONES)
  ) u_reg_bank (
    .clk             (clk_free),
    .clk_reg         (clk_reg),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .dp_reset        (dp_reset),
    .line_points     (line_points),
    .point_samples   (point_samples),
    .point_recip     (point_recip),
    .temperature     (temperature),
    .unwrap_shift    (unwrap_shift),
    .tone_freq       (tone_freq),
    .fifo_overrun    (overrun),
    .buffer_overflow (buffer_overflow),
    .sync_ignored    (sync_ignored),
    .line_done       (line_written),
    .line_active     (line_active),
    .engine_busy     (engine_busy),
    .port_busy       (port_busy),
    .buffer_level    (buffer_level),
    .ref_valid       (ref_valid),
    .irq             (irq),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_sel         (tbl_sel),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata)
  );

  // memory BIST
  mem_bist #(
    .NUM_TONES (NUM_TONES)
  ) u_mem_bist (
    .clk          (clk_bist),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail         (bist_fail),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .table_rdata  (table_rdata),
    .buffer_rdata (buffer_rdata)
  );

  // scan chains are stitched after placement and take over scan_out
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = 8'd0;
  assign port_data   = test_mode ? scan_out : port_data_out;

endmodule
