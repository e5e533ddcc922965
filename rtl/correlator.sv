module correlator #(
  parameter int NUM_TONES = 3
) (
  input  logic                                clk_free,
  input  logic                                clk_corr,
  input  logic                                dp_rst_n,
  input  logic                                test_mode,
  input  logic                                sample_valid,
  input  logic [11:0]                         sample_hi,
  input  logic [11:0]                         sample_lo,
  input  logic                                sample_ref,
  input  logic                                sample_sync_edge,
  input  logic                                sample_gap,
  input  logic [15:0]                         line_points,
  input  logic [12:0]                         point_samples,
  input  logic [2*((NUM_TONES+1)/2)*12-1:0]   tone_cos,
  input  logic [2*((NUM_TONES+1)/2)*12-1:0]   tone_sin,
  output logic                                corr_busy,
  output logic                                line_active,
  output logic                                line_done,
  output logic                                sync_ignored,
  output logic                                dump_valid,
  output logic [2*NUM_TONES*36-1:0]           dump_i,
  output logic [2*NUM_TONES*36-1:0]           dump_q,
  output logic                                sat_hi,
  output logic                                sat_lo,
  output logic                                ref_all,
  output logic                                ref_any,
  output logic                                line_start,
  output logic                                gap_in_point,
  output logic [15:0]                         point_index,
  output logic [3:0]                          line_index
);

  localparam int NumMixers = (NUM_TONES + 1) / 2;

  logic        take;
  logic        hold_load;
  logic        stage_busy;
  logic        clk_frame;
  logic        clk_hold;
  logic        clk_stage;
  logic        first_sample;
  logic        last_sample;
  logic        last_point;
  logic        sample_sat_hi;
  logic        sample_sat_lo;
  logic [12:0] sample_count;
  logic [15:0] point_count;
  logic [12:0] point_limit;
  logic [15:0] line_limit;
  logic [3:0]  line_count;

  logic        run_sat_hi;
  logic        run_sat_lo;
  logic        run_ref_all;
  logic        run_ref_any;
  logic        run_gap;
  logic        point_sat_hi;
  logic        point_sat_lo;
  logic        point_ref_all;
  logic        point_ref_any;
  logic        point_gap;

  logic        hold_sat_hi;
  logic        hold_sat_lo;
  logic        hold_ref_all;
  logic        hold_ref_any;
  logic        hold_gap;
  logic        late_gap;
  logic        hold_last_point;
  logic [15:0] hold_point_index;
  logic [3:0]  hold_line_index;

  logic [5:1]  take_stage;
  logic [5:1]  first_stage;
  logic [6:1]  last_stage;

  logic signed [11:0] sample_q [2];
  logic signed [35:0] acc_i [2][NUM_TONES];
  logic signed [35:0] acc_q [2][NUM_TONES];

  // line and point framing
  assign take = sample_valid & (line_active | sample_sync_edge);
  assign first_sample = sample_count == 13'd0;
  // lengths are taken at the start of each line and point, so that a register write
  // during a line cannot leave a counter past its end
  assign last_sample = sample_count == point_limit - 13'd1;
  assign last_point = point_count == line_limit - 16'd1 || line_limit == 16'd0;

  // the framing registers change only on a taken sample, and the held flags only on the
  // last sample of a point, so each group has a clock gate of its own
  assign hold_load = take & last_sample;

  clock_gate u_gate_frame (
    .clk         (clk_free),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (clk_frame)
  );

  clock_gate u_gate_hold (
    .clk         (clk_free),
    .enable      (hold_load),
    .test_enable (test_mode),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_frame or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      line_active <= 1'b0;
      sample_count <= '0;
      point_count <= '0;
      line_count <= '0;
      point_limit <= 13'd50;
      line_limit <= '0;
    end else begin
      if (first_sample) begin
        point_limit <= point_samples;
      end

      if (!line_active) begin
        line_limit <= line_points;
      end

      if (last_sample) begin
        sample_count <= '0;
      end else begin
        sample_count <= sample_count + 13'd1;
      end

      if (last_sample && last_point) begin
        line_active <= 1'b0;
        point_count <= '0;
        line_count <= line_count + 4'd1;
      end else begin
        line_active <= 1'b1;
        if (last_sample) begin
          point_count <= point_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_free or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sync_ignored <= 1'b0;
    end else begin
      sync_ignored <= sample_valid & line_active & sample_sync_edge;
    end
  end

  // point flags
  assign sample_sat_hi = sample_hi == 12'h7ff || sample_hi == 12'h800;
  assign sample_sat_lo = sample_lo == 12'h7ff || sample_lo == 12'h800;

  assign point_sat_hi = (run_sat_hi & ~first_sample) | sample_sat_hi;
  assign point_sat_lo = (run_sat_lo & ~first_sample) | sample_sat_lo;
  assign point_ref_all = (run_ref_all | first_sample) & sample_ref;
  assign point_ref_any = (run_ref_any & ~first_sample) | sample_ref;
  assign point_gap = (run_gap & ~first_sample) | sample_gap;

  always_ff @(posedge clk_frame or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      run_sat_hi <= 1'b0;
      run_sat_lo <= 1'b0;
      run_ref_all <= 1'b0;
      run_ref_any <= 1'b0;
      run_gap <= 1'b0;
    end else begin
      run_sat_hi <= point_sat_hi;
      run_sat_lo <= point_sat_lo;
      run_ref_all <= point_ref_all;
      run_ref_any <= point_ref_any;
      run_gap <= point_gap;
    end
  end

  // flags wait here for the dump because the next point may start before it
  always_ff @(posedge clk_hold or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hold_sat_hi <= 1'b0;
      hold_sat_lo <= 1'b0;
      hold_ref_all <= 1'b0;
      hold_ref_any <= 1'b0;
      hold_gap <= 1'b0;
      hold_last_point <= 1'b0;
      hold_point_index <= '0;
      hold_line_index <= '0;
    end else begin
      hold_sat_hi <= point_sat_hi;
      hold_sat_lo <= point_sat_lo;
      hold_ref_all <= point_ref_all;
      hold_ref_any <= point_ref_any;
      hold_gap <= point_gap;
      hold_last_point <= last_point;
      hold_point_index <= point_count;
      hold_line_index <= line_count;
    end
  end

  // control pipeline
  // stage 1 loads the sample, stages 4 and 5 accumulate the first and second tone of each
  // mixer, stage 6 dumps; the stages shift only while a sample is in them
  assign stage_busy = take | (|take_stage) | (|first_stage) | (|last_stage);

  clock_gate u_gate_stage (
    .clk         (clk_free),
    .enable      (stage_busy),
    .test_enable (test_mode),
    .gated_clk   (clk_stage)
  );

  always_ff @(posedge clk_stage or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      take_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      take_stage <= {take_stage[4:1], take};
      first_stage <= {first_stage[4:1], take & first_sample};
      last_stage <= {last_stage[5:1], take & last_sample};
    end
  end

  // A gap word read after the last sample of a point and before its dump still poisons
  // that point. The engine takes the point's flags only at the dump, so an overrun pulse in
  // between would clear VALID ahead of the point's own store and leave the point unpoisoned.
  always_ff @(posedge clk_stage or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      late_gap <= 1'b0;
    end else begin
      late_gap <= (|last_stage[5:1]) & (late_gap | (sample_valid & sample_gap));
    end
  end

  // the gate passes the edge that ends a cycle in which corr_busy is high, so it opens in
  // the cycle after a sample is taken and stays open up to the dump edge
  always_ff @(posedge clk_free or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      corr_busy <= 1'b0;
    end else begin
      corr_busy <= take | line_active | (|take_stage);
    end
  end

  always_ff @(posedge clk_free or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dump_valid <= 1'b0;
      line_done <= 1'b0;
    end else begin
      dump_valid <= last_stage[6];
      line_done <= last_stage[6] & hold_last_point;
    end
  end

  // sample registers
  always_ff @(posedge clk_corr or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sample_q[0] <= '0;
      sample_q[1] <= '0;
    end else if (take_stage[1]) begin
      sample_q[0] <= sample_hi;
      sample_q[1] <= sample_lo;
    end
  end

  // mixers and accumulators
  for (genvar c = 0; c < 2; c++) begin : g_channel
    for (genvar m = 0; m < NumMixers; m++) begin : g_mixer
      logic signed [23:0] product_cos;
      logic signed [23:0] product_sin;
      logic signed [35:0] term_cos;
      logic signed [35:0] term_sin;

      complex_mixer u_mixer (
        .clk         (clk_corr),
        .rst_n       (dp_rst_n),
        .sample      (sample_q[c]),
        .cos_value   (tone_cos[(c*NumMixers+m)*12 +: 12]),
        .sin_value   (tone_sin[(c*NumMixers+m)*12 +: 12]),
        .product_cos (product_cos),
        .product_sin (product_sin)
      );

      assign term_cos = {{12{product_cos[23]}}, product_cos};
      assign term_sin = {{12{product_sin[23]}}, product_sin};

      for (genvar t = 0; t < 2; t++) begin : g_tone
        if (2*m + t < NUM_TONES) begin : g_used
          localparam int K = 2*m + t;

          logic signed [35:0] base_i;
          logic signed [35:0] base_q;

          // the first product of a point restarts the sum
          assign base_i = first_stage[4+t] ? 36'sd0 : acc_i[c][K];
          assign base_q = first_stage[4+t] ? 36'sd0 : acc_q[c][K];

          // I adds x * cos, Q subtracts x * sin
          always_ff @(posedge clk_corr or negedge dp_rst_n) begin
            if (!dp_rst_n) begin
              acc_i[c][K] <= '0;
              acc_q[c][K] <= '0;
            end else if (take_stage[4+t]) begin
              acc_i[c][K] <= base_i + term_cos;
              acc_q[c][K] <= base_q - term_sin;
            end
          end

          always_ff @(posedge clk_corr or negedge dp_rst_n) begin
            if (!dp_rst_n) begin
              dump_i[(c*NUM_TONES+K)*36 +: 36] <= '0;
              dump_q[(c*NUM_TONES+K)*36 +: 36] <= '0;
            end else if (last_stage[6]) begin
              dump_i[(c*NUM_TONES+K)*36 +: 36] <= acc_i[c][K];
              dump_q[(c*NUM_TONES+K)*36 +: 36] <= acc_q[c][K];
            end
          end
        end
      end
    end
  end

  // point flags beside the dump registers
  always_ff @(posedge clk_corr or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sat_hi <= 1'b0;
      sat_lo <= 1'b0;
      ref_all <= 1'b0;
      ref_any <= 1'b0;
      gap_in_point <= 1'b0;
      line_start <= 1'b0;
      point_index <= '0;
      line_index <= '0;
    end else if (last_stage[6]) begin
      sat_hi <= hold_sat_hi;
      sat_lo <= hold_sat_lo;
      ref_all <= hold_ref_all;
      ref_any <= hold_ref_any;
      gap_in_point <= hold_gap | late_gap | (sample_valid & sample_gap);
      line_start <= hold_point_index == 16'd0;
      point_index <= hold_point_index;
      line_index <= hold_line_index;
    end
  end

endmodule
