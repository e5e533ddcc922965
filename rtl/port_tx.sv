module port_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch_cycle,
  input  logic        port_ready,

  input  logic        stage_valid,
  input  logic [63:0] stage_record,
  output logic        take,

  output logic [7:0]  port_data,
  output logic        port_valid,
  output logic        busy
);

  logic [55:0] hold;
  logic [2:0]  bytes_left;
  logic        advance;

  // port_ready is used as it stands at the launch edge; the receiver only
  // changes it after port_clk rising edges
  assign advance = launch_cycle && (!port_valid || port_ready);
  assign take    = advance && bytes_left == 3'd0 && stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data  <= 8'd0;
      port_valid <= 1'b0;
      hold       <= 56'd0;
      bytes_left <= 3'd0;
    end else if (advance) begin
      if (bytes_left != 3'd0) begin
        port_data  <= hold[55:48];
        hold       <= {hold[47:0], 8'd0};
        bytes_left <= bytes_left - 3'd1;
        port_valid <= 1'b1;
      end else if (stage_valid) begin
        port_data  <= stage_record[63:56];
        hold       <= stage_record[55:0];
        bytes_left <= 3'd7;
        port_valid <= 1'b1;
      end else begin
        port_valid <= 1'b0;
      end
    end
  end

  assign busy = port_valid || bytes_left != 3'd0;

endmodule
