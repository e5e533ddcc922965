module phase_unwrap #(
  parameter int NUM_TONES = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [NUM_TONES*16-1:0]   measured,
  input  logic [4*NUM_TONES-5:0]    shifts,
  output logic                      done,
  output logic [23:0]               range,
  output logic                      busy
);

  logic [4*NUM_TONES-5:0] work_shifts;
  logic [2:0]             tone;
  logic                   second_half;
  logic                   active;
  logic [15:0]            tone_phase;
  logic [3:0]             tone_shift;
  logic [23:0]            prediction;
  logic signed [23:0]     delta;

  // measured is held by the reference store until the next point

  always_comb begin
    tone_phase = measured[31:16];
    tone_shift = work_shifts[3:0];
    for (int k = 2; k < NUM_TONES; k++) begin
      if (tone == 3'(k)) begin
        tone_phase = measured[k*16 +: 16];
        tone_shift = work_shifts[(k-1)*4 +: 4];
      end
    end
  end

  assign prediction = range << tone_shift;

  // each tone takes two cycles: the difference to the prediction, then the
  // correction, because shift, subtract, shift and add do not fit one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_shifts <= '0;
      tone <= '0;
      second_half <= 1'b0;
      active <= 1'b0;
      range <= '0;
      delta <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        work_shifts <= shifts;
        range <= {measured[15:0], 8'h00};
        tone <= 3'd1;
        second_half <= 1'b0;
        active <= 1'b1;
      end else if (active) begin
        second_half <= !second_half;
        if (!second_half) begin
          delta <= {tone_phase, 8'h00} - prediction;
        end else begin
          range <= range + 24'(delta >>> tone_shift);
          tone <= tone + 3'd1;
          if (tone == 3'(NUM_TONES - 1)) begin
            active <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  assign busy = active | done;

endmodule
