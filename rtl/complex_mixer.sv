module complex_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] sample,
  input  logic signed [11:0] cos_value,
  input  logic signed [11:0] sin_value,
  output logic signed [23:0] product_cos,
  output logic signed [23:0] product_sin
);

  // each 12 x 12 product is split on the tone bits: stage 1 forms the two 12 x 6 partial
  // products, stage 2 adds them
  logic signed [17:0] cos_low;
  logic signed [17:0] cos_high;
  logic signed [17:0] sin_low;
  logic signed [17:0] sin_high;

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_low <= '0;
      cos_high <= '0;
      sin_low <= '0;
      sin_high <= '0;
    end else begin
      cos_low <= sample * $signed({1'b0, cos_value[5:0]});
      cos_high <= sample * $signed(cos_value[11:6]);
      sin_low <= sample * $signed({1'b0, sin_value[5:0]});
      sin_high <= sample * $signed(sin_value[11:6]);
    end
  end

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_cos <= '0;
      product_sin <= '0;
    end else begin
      product_cos <= {cos_high, 6'd0} + {{6{cos_low[17]}}, cos_low};
      product_sin <= {sin_high, 6'd0} + {{6{sin_low[17]}}, sin_low};
    end
  end

endmodule
