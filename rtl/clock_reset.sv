module clock_reset (
  input  logic clk_core,
  input  logic rst_n,
  input  logic adc_clk,
  input  logic spi_sclk,
  input  logic test_mode,

  input  logic dp_reset,
  input  logic corr_enable,
  input  logic engine_enable,
  input  logic dump_waiting,
  input  logic table_request,
  input  logic buffer_enable,
  input  logic register_write,
  input  logic bist_start,
  input  logic bist_busy,

  output logic clk_free,
  output logic clk_corr,
  output logic clk_engine,
  output logic clk_buf,
  output logic clk_reg,
  output logic clk_bist,
  output logic corr_clock_on,
  output logic adc_clk_int,
  output logic spi_clk_int,

  output logic core_rst_n,
  output logic dp_rst_n,
  output logic adc_rst_n,

  output logic port_clk,
  output logic launch_cycle
);

  logic dp_hold;
  logic dp_request_n;
  logic port_clk_q;
  logic corr_gate_enable;

  assign clk_free = clk_core;

  // root clock gates
  assign corr_gate_enable = corr_enable;

  clock_gate u_gate_corr (
    .clk         (clk_core),
    .enable      (corr_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_corr)
  );

  // the tone tables take their phase only while this gate can pass an edge
  assign corr_clock_on = corr_gate_enable | test_mode;

  // the table and buffer read registers also capture BIST reads
  clock_gate u_gate_engine (
    .clk         (clk_core),
    .enable      (engine_enable | dump_waiting | table_request | bist_busy),
    .test_enable (test_mode),
    .gated_clk   (clk_engine)
  );

  clock_gate u_gate_buf (
    .clk         (clk_core),
    .enable      (buffer_enable | bist_busy),
    .test_enable (test_mode),
    .gated_clk   (clk_buf)
  );

  clock_gate u_gate_reg (
    .clk         (clk_core),
    .enable      (register_write),
    .test_enable (test_mode),
    .gated_clk   (clk_reg)
  );

  clock_gate u_gate_bist (
    .clk         (clk_core),
    .enable      (bist_start | bist_busy),
    .test_enable (test_mode),
    .gated_clk   (clk_bist)
  );

  // test clock muxes
  clock_mux u_mux_adc (
    .clk0    (adc_clk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (adc_clk_int)
  );

  clock_mux u_mux_spi (
    .clk0    (spi_sclk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (spi_clk_int)
  );

  // reset synchronizers
  reset_sync u_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // the soft reset starts and ends only at a launch edge, so port_valid never
  // changes inside the receiver's window
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_hold <= 1'b0;
    end else if (launch_cycle) begin
      dp_hold <= dp_reset | bist_busy;
    end
  end

  // the soft reset is masked in test mode so that shifting cannot reset the chains
  assign dp_request_n = rst_n & (test_mode | ~dp_hold);

  reset_sync u_sync_dp (
    .clk        (clk_core),
    .rst_n      (dp_request_n),
    .test_mode  (test_mode),
    .sync_rst_n (dp_rst_n)
  );

  reset_sync u_sync_adc (
    .clk        (adc_clk_int),
    .rst_n      (dp_request_n),
    .test_mode  (test_mode),
    .sync_rst_n (adc_rst_n)
  );

  // port clock, toggled on the falling edge, with the port registers loading on
  // the rising edge that sees it high, so that their data changes half a port
  // cycle after port_clk rises
  always_ff @(negedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_clk_q <= 1'b0;
    end else begin
      port_clk_q <= ~port_clk_q;
    end
  end

  assign port_clk     = port_clk_q;
  assign launch_cycle = port_clk_q;

endmodule
