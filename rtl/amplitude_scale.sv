module amplitude_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [21:0] magnitude_in,
  input  logic [4:0]  shift_in,
  input  logic [15:0] phase_in,
  input  logic [2:0]  tone_in,
  input  logic        slot_in,
  input  logic [23:0] recip,
  output logic        result_valid,
  output logic [15:0] amplitude,
  output logic [15:0] phase,
  output logic [2:0]  tone,
  output logic        slot,
  output logic        busy
);

  localparam int Digits = 11;

  logic [21:0] multiplier;
  logic [23:0] multiplicand;
  logic [25:0] multiplicand_triple;
  logic [23:0] product_high;
  logic [5:0]  product_low;
  logic [25:0] partial;
  logic [25:0] sum;
  logic [29:0] product_scaled;
  logic [29:0] shifted;
  logic [4:0]  scale_shift;
  logic [3:0]  step;
  logic        active;
  logic        scaling;
  logic [15:0] work_phase;
  logic [2:0]  work_tone;
  logic        work_slot;

  // radix-4 multiply, least significant digit first
  always_comb begin
    case (multiplier[1:0])
      2'd0:    partial = 26'd0;
      2'd1:    partial = {2'b00, multiplicand};
      2'd2:    partial = {1'b0, multiplicand, 1'b0};
      default: partial = multiplicand_triple;
    endcase
  end

  assign sum = {2'b00, product_high} + partial;

  // product >> (36 - shift), saturated to 16 bits; the shift is at least 16,
  // so only product bits 16 and up are kept
  assign product_scaled = {product_high, product_low};
  assign shifted = product_scaled >> scale_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier <= '0;
      multiplicand <= '0;
      multiplicand_triple <= '0;
      product_high <= '0;
      product_low <= '0;
      scale_shift <= '0;
      step <= '0;
      active <= 1'b0;
      scaling <= 1'b0;
      work_phase <= '0;
      work_tone <= '0;
      work_slot <= 1'b0;
    end else if (start) begin
      multiplier <= magnitude_in;
      multiplicand <= recip;
      multiplicand_triple <= {2'b00, recip} + {1'b0, recip, 1'b0};
      product_high <= '0;
      product_low <= '0;
      scale_shift <= 5'd20 - shift_in;
      step <= '0;
      active <= 1'b1;
      scaling <= 1'b0;
      work_phase <= phase_in;
      work_tone <= tone_in;
      work_slot <= slot_in;
    end else if (active) begin
      product_high <= sum[25:2];
      product_low <= {sum[1:0], product_low[5:2]};
      multiplier <= multiplier >> 2;
      step <= step + 4'd1;
      if (step == 4'(Digits - 1)) begin
        active <= 1'b0;
        scaling <= 1'b1;
      end
    end else begin
      scaling <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      amplitude <= '0;
      phase <= '0;
      tone <= '0;
      slot <= 1'b0;
    end else begin
      result_valid <= scaling;
      if (scaling) begin
        amplitude <= (|shifted[29:16]) ? 16'hffff : shifted[15:0];
        phase <= work_phase;
        tone <= work_tone;
        slot <= work_slot;
      end
    end
  end

  assign busy = active | scaling | result_valid;

endmodule
