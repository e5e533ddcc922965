module spi_core_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,

  input  logic        request_toggle,
  input  logic [7:0]  hold_command,
  input  logic [31:0] hold_data,
  output logic        ack_toggle,
  output logic [31:0] read_data,

  output logic        reg_write,
  output logic [6:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic       request_sync;
  logic       request_seen;
  logic       cs_sync;
  logic       armed;
  logic       capture;
  logic       request_new;
  logic       read_load;
  logic       clk_request;
  logic       clk_read_data;
  logic [7:0] command_q;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // runs through reset, so that a frame already under way when the reset
  // ends is seen to have started before it
  sync_2ff u_sync_cs (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (cs_sync)
  );

  assign request_new = request_sync ^ request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      request_seen <= 1'b0;
      capture      <= 1'b0;
    end else begin
      armed        <= armed | cs_sync;
      request_seen <= request_sync;
      capture      <= request_new;
    end
  end

  // command and write data load only when a new request is seen
  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_new),
    .test_enable (test_mode),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= 8'd0;
      reg_wdata <= 32'd0;
    end else begin
      command_q <= hold_command;
      reg_wdata <= hold_data;
    end
  end

  assign reg_address = command_q[6:0];

  // answer every request, and perform it only once spi_cs_n has been high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write  <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      reg_write <= capture & armed & command_q[7];

      if (capture) begin
        ack_toggle <= request_seen;
      end
    end
  end

  // read data loads only for a performed read
  assign read_load = capture & armed & ~command_q[7];

  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_mode),
    .gated_clk   (clk_read_data)
  );

  always_ff @(posedge clk_read_data or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= reg_rdata;
    end
  end

endmodule
