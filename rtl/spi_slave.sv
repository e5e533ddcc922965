module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request_toggle,
  output logic [7:0]  hold_command,
  output logic [31:0] hold_data,
  input  logic        ack_toggle,
  input  logic [31:0] read_data
);

  logic        frame_rst_n;
  logic [5:0]  edge_count;
  logic [5:0]  edge_number;
  logic        in_frame;
  logic [31:0] shift;
  logic [7:0]  command;
  logic        miso_q;
  logic        ack_seen;
  logic        answered;
  logic [31:0] answer;

  // the frame logic is held in reset while spi_cs_n is high, because
  // spi_sclk only runs inside a frame and could not release a synchronizer
  // in test mode only rst_n resets it, so that the chains can shift through
  assign frame_rst_n = rst_n & (test_mode | ~spi_cs_n);

  assign in_frame    = edge_count != 6'd48;
  assign edge_number = edge_count + 6'd1;

  sync_2ff u_sync_ack (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // read data is held by the core once its acknowledge has arrived
  assign answered = ack_seen == request_toggle;
  assign answer   = answered ? read_data : 32'd0;

  // frame logic
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= 6'd0;
      shift      <= 32'd0;
      command    <= 8'd0;
      miso_q     <= 1'b0;
    end else if (in_frame) begin
      edge_count <= edge_number;

      if (edge_number == 6'd16 && !command[7]) begin
        shift <= {answer[30:0], spi_mosi};
      end else begin
        shift <= {shift[30:0], spi_mosi};
      end

      if (edge_number == 6'd8) begin
        command <= {shift[6:0], spi_mosi};
      end

      // read data leaves one bit ahead, from edge 16 to edge 47
      if (command[7] || edge_number < 6'd16 || edge_number == 6'd48) begin
        miso_q <= 1'b0;
      end else if (edge_number == 6'd16) begin
        miso_q <= answer[31];
      end else begin
        miso_q <= shift[31];
      end
    end
  end

  assign spi_miso = miso_q;

  // holding register, kept when spi_cs_n rises so a finished write still lands
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      hold_command   <= 8'd0;
      hold_data      <= 32'd0;
    end else if (in_frame) begin
      if (edge_number == 6'd8 && !shift[6]) begin
        hold_command   <= {shift[6:0], spi_mosi};
        request_toggle <= ~request_toggle;
      end

      if (edge_number == 6'd48 && command[7]) begin
        hold_command   <= command;
        hold_data      <= {shift[30:0], spi_mosi};
        request_toggle <= ~request_toggle;
      end
    end
  end

endmodule
