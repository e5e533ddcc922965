module reference_store #(
  parameter int NUM_TONES = 3
) (
  input  logic                        clk_engine,
  input  logic                        clk_free,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        strobe,
  input  logic [2*NUM_TONES*16-1:0]   corrected,
  input  logic                        reference_point,
  input  logic                        sat_hi,
  input  logic                        sat_lo,
  input  logic                        overrun,
  output logic [NUM_TONES*16-1:0]     measured,
  output logic                        ref_ok,
  output logic [2*NUM_TONES-1:0]      valid
);

  localparam int Tables = 2 * NUM_TONES;

  logic [15:0]            reference [Tables];
  logic [Tables-1:0]      store;
  logic [Tables-1:0]      valid_next;
  logic [Tables-1:0]      subtract;
  logic [NUM_TONES-1:0]   kept_valid_next;
  logic                   keep_low;
  logic                   clk_valid;

  assign keep_low = sat_hi;

  // a gain is stored only if its own channel did not saturate
  for (genvar t = 0; t < Tables; t++) begin : g_store
    assign store[t] = strobe && reference_point && !(t < NUM_TONES ? sat_hi : sat_lo);
    assign valid_next[t] = !overrun && (store[t] || valid[t]);
  end

  for (genvar k = 0; k < NUM_TONES; k++) begin : g_kept
    assign kept_valid_next[k] = keep_low ? valid_next[NUM_TONES + k] : valid_next[k];
  end

  // valid bits run on the free clock so that an overrun clears them while
  // the engine clock is stopped; they change only on an overrun or a strobe,
  // so their own gate passes just those edges
  clock_gate u_gate_valid (
    .clk         (clk_free),
    .enable      (overrun | strobe),
    .test_enable (test_mode),
    .gated_clk   (clk_valid)
  );

  always_ff @(posedge clk_valid or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < Tables; t++) begin
        reference[t] <= '0;
      end
    end else begin
      for (int t = 0; t < Tables; t++) begin
        if (store[t]) begin
          reference[t] <= corrected[t*16 +: 16];
        end
      end
    end
  end

  // subtraction for the kept gain; an overrun in this cycle already counts,
  // so that a poisoned point never subtracts a reference
  for (genvar t = 0; t < Tables; t++) begin : g_subtract
    assign subtract[t] = !reference_point && !overrun && valid[t];
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      measured <= '0;
      ref_ok <= 1'b0;
    end else if (strobe) begin
      ref_ok <= &kept_valid_next;
      for (int k = 0; k < NUM_TONES; k++) begin
        if (keep_low) begin
          measured[k*16 +: 16] <= corrected[(NUM_TONES + k)*16 +: 16]
                                  - (subtract[NUM_TONES + k] ? reference[NUM_TONES + k] : 16'd0);
        end else begin
          measured[k*16 +: 16] <= corrected[k*16 +: 16]
                                  - (subtract[k] ? reference[k] : 16'd0);
        end
      end
    end
  end

endmodule
