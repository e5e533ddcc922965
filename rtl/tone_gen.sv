module tone_gen #(
  parameter int NUM_TONES = 3
) (
  input  logic                                   clk_free,
  input  logic                                   clk_corr,
  input  logic                                   dp_rst_n,
  input  logic                                   test_mode,
  input  logic                                   table_enable,
  input  logic                                   sample_valid,
  input  logic [32*NUM_TONES-1:0]                tone_freq,
  output logic [2*((NUM_TONES+1)/2)*12-1:0]      tone_cos,
  output logic [2*((NUM_TONES+1)/2)*12-1:0]      tone_sin
);

  localparam int NumMixers = (NUM_TONES + 1) / 2;

  logic        slot_first;
  logic        slot_second;
  logic        clk_even;
  logic        clk_odd;
  logic [31:0] phase [NUM_TONES];

  // sample slot, two cycles after the fifo read
  always_ff @(posedge clk_free or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_first <= 1'b0;
      slot_second <= 1'b0;
    end else begin
      slot_first <= sample_valid;
      slot_second <= slot_first;
    end
  end

  // phase accumulators
  // each tone steps right after its table lookup (even tones in the first cycle of the
  // slot, odd tones in the second), so the lookup always sees n * TONE_FREQ; the clock
  // gate of each group passes only its step edge
  clock_gate u_gate_even (
    .clk         (clk_free),
    .enable      (slot_first),
    .test_enable (test_mode),
    .gated_clk   (clk_even)
  );

  clock_gate u_gate_odd (
    .clk         (clk_free),
    .enable      (slot_second),
    .test_enable (test_mode),
    .gated_clk   (clk_odd)
  );

  for (genvar k = 0; k < NUM_TONES; k++) begin : g_phase
    logic        clk_step;
    logic [31:0] accumulator;

    if (k % 2 == 0) begin : g_even
      assign clk_step = clk_even;
    end else begin : g_odd
      assign clk_step = clk_odd;
    end

    always_ff @(posedge clk_step or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        accumulator <= '0;
      end else begin
        accumulator <= accumulator + tone_freq[32*k +: 32];
      end
    end

    assign phase[k] = accumulator;
  end

  // tables and output registers of each mixer
  for (genvar m = 0; m < NumMixers; m++) begin : g_mixer
    logic        [9:0]  phase_index;
    logic        [9:0]  index;
    logic        [9:0]  cos_index;
    logic signed [11:0] sin_value;
    logic signed [11:0] cos_value;

    if (2*m + 1 < NUM_TONES) begin : g_pair
      assign phase_index = slot_first ? phase[2*m][31:22] : phase[2*m+1][31:22];
    end else begin : g_single
      assign phase_index = phase[2*m][31:22];
    end

    // the tables rest while clk_corr is stopped, because the phase keeps stepping in idle
    assign index = table_enable ? phase_index : 10'd0;

    assign cos_index = {index[9:8] + 2'd1, index[7:0]};

    sine_table u_sin (
      .phase_index (index),
      .value       (sin_value)
    );

    sine_table u_cos (
      .phase_index (cos_index),
      .value       (cos_value)
    );

    // one copy per channel keeps the fan-out local to each mixer group
    for (genvar c = 0; c < 2; c++) begin : g_channel
      logic signed [11:0] sin_q;
      logic signed [11:0] cos_q;

      always_ff @(posedge clk_corr or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          sin_q <= '0;
          cos_q <= '0;
        end else begin
          sin_q <= sin_value;
          cos_q <= cos_value;
        end
      end

      assign tone_sin[(c*NumMixers+m)*12 +: 12] = sin_q;
      assign tone_cos[(c*NumMixers+m)*12 +: 12] = cos_q;
    end
  end

endmodule
