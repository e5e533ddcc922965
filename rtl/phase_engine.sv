module phase_engine #(
  parameter int NUM_TONES = 3
) (
  input  logic                        clk_engine,
  input  logic                        clk_free,
  input  logic                        dp_rst_n,
  input  logic                        test_mode,
  output logic                        engine_busy,

  input  logic                        dump_valid,
  input  logic [2*NUM_TONES*36-1:0]   dump_i,
  input  logic [2*NUM_TONES*36-1:0]   dump_q,
  input  logic                        sat_hi,
  input  logic                        sat_lo,
  input  logic                        ref_all,
  input  logic                        ref_any,
  input  logic                        line_start,
  input  logic                        line_last,
  input  logic                        gap_in_point,
  input  logic [15:0]                 point_index,
  input  logic [3:0]                  line_index,
  input  logic                        overrun,

  input  logic [23:0]                 point_recip,
  input  logic [11:0]                 temperature,
  // s_k sits in bits [4k-1:4k-4], so the top four bits are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*NUM_TONES-1:0]      unwrap_shift,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [2*NUM_TONES-1:0]      table_men,
  output logic [2*NUM_TONES-1:0]      table_wen,
  output logic [2*NUM_TONES*9-1:0]    table_addr,
  output logic [2*NUM_TONES*16-1:0]   table_wdata,
  input  logic [2*NUM_TONES*16-1:0]   table_rdata,

  input  logic                        tbl_req,
  input  logic                        tbl_write,
  input  logic [3:0]                  tbl_sel,
  input  logic [8:0]                  tbl_addr,
  input  logic [15:0]                 tbl_wdata,
  output logic                        tbl_ack,
  output logic [15:0]                 tbl_rdata,

  output logic                        rec_valid,
  output logic [63:0]                 rec_data,
  output logic                        rec_last,

  output logic [2*NUM_TONES-1:0]      ref_valid
);

  localparam int Tables = 2 * NUM_TONES;

  // input registers and point banks
  logic [35:0]            input_i [Tables];
  logic [35:0]            input_q [Tables];
  logic                   slot_next;
  logic                   bank_sat_hi [2];
  logic                   bank_sat_lo [2];
  logic                   bank_ref_all [2];
  logic                   bank_ref_any [2];
  logic                   bank_line_start [2];
  logic                   bank_line_last [2];
  logic                   bank_poisoned [2];
  logic [15:0]            bank_point_index [2];
  logic [3:0]             bank_line_index [2];
  logic [23:0]            bank_recip [2];
  logic [11:0]            bank_temperature [2];
  logic [4*NUM_TONES-5:0] bank_shifts [2];

  // vector sequencing
  logic                   front_active;
  logic [2:0]             front_tone;
  logic                   front_slot;
  logic                   normalize_start;
  logic                   take;
  logic [35:0]            selected_i [2];
  logic [35:0]            selected_q [2];

  // channel chains
  logic [1:0]             normalize_pending;
  logic [1:0]             normalize_busy;
  logic signed [21:0]     x_start [2];
  logic signed [21:0]     y_start [2];
  logic [1:0]             rotated;
  logic [4:0]             normalize_shift [2];
  logic [1:0]             cordic_ready;
  logic [1:0]             cordic_valid;
  logic [1:0]             cordic_busy;
  logic [15:0]            cordic_phase [2];
  logic [21:0]            cordic_magnitude [2];
  logic [4:0]             cordic_shift [2];
  logic [2:0]             cordic_tone [2];
  logic [1:0]             cordic_slot;
  logic [1:0]             amplitude_valid;
  logic [1:0]             amplitude_busy;
  logic [15:0]            amplitude [2];
  logic [15:0]            amplitude_phase [2];
  logic [2:0]             amplitude_tone [2];
  logic [1:0]             amplitude_slot;
  logic [Tables-1:0]      read_enable;
  logic [2*9-1:0]         read_address;
  logic [1:0]             reading;
  logic [1:0]             walk_valid;
  logic [1:0]             walk_busy;
  logic [15:0]            walk_corrected [2];
  logic [15:0]            walk_amplitude [2];
  logic [2:0]             walk_tone [2];
  logic [1:0]             walk_slot;

  // point results
  logic [Tables*16-1:0]   corrected;
  logic [11:0]            amplitude_tone0 [2];
  logic [1:0]             channel_done;
  logic                   done_slot;
  logic                   reference_cycle;
  logic                   reference_point;
  logic                   poisoned;
  logic [NUM_TONES*16-1:0] measured;
  logic                   ref_ok;
  logic                   unwrap_start;
  logic                   unwrap_done;
  logic                   unwrap_busy;
  logic [23:0]            range;
  logic                   table_busy;
  logic                   activity;

  // dump copy at the point end
  always_ff @(posedge clk_engine or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int t = 0; t < Tables; t++) begin
        input_i[t] <= '0;
        input_q[t] <= '0;
      end
    end else if (dump_valid) begin
      for (int t = 0; t < Tables; t++) begin
        input_i[t] <= dump_i[t*36 +: 36];
        input_q[t] <= dump_q[t*36 +: 36];
      end
    end
  end

  // flags and configuration of a point live in one of two banks until its
  // record is written, because the next dump arrives before that
  always_ff @(posedge clk_engine or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_next <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        bank_sat_hi[s] <= 1'b0;
        bank_sat_lo[s] <= 1'b0;
        bank_ref_all[s] <= 1'b0;
        bank_ref_any[s] <= 1'b0;
        bank_line_start[s] <= 1'b0;
        bank_line_last[s] <= 1'b0;
        bank_poisoned[s] <= 1'b0;
        bank_point_index[s] <= '0;
        bank_line_index[s] <= '0;
        bank_recip[s] <= '0;
        bank_temperature[s] <= '0;
        bank_shifts[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (dump_valid && slot_next == 1'(s)) begin
          bank_sat_hi[s] <= sat_hi;
          bank_sat_lo[s] <= sat_lo;
          bank_ref_all[s] <= ref_all;
          bank_ref_any[s] <= ref_any;
          bank_line_start[s] <= line_start;
          bank_line_last[s] <= line_last;
          bank_poisoned[s] <= gap_in_point | overrun;
          bank_point_index[s] <= point_index;
          bank_line_index[s] <= line_index;
          bank_recip[s] <= point_recip;
          bank_temperature[s] <= temperature;
          bank_shifts[s] <= unwrap_shift[4*NUM_TONES-5:0];
        end else if (overrun) begin
          bank_poisoned[s] <= 1'b1;
        end
      end
      if (dump_valid) begin
        slot_next <= !slot_next;
      end
    end
  end

  // tone sequencing, both channels in step
  assign take = &(normalize_pending & cordic_ready);

  always_ff @(posedge clk_engine or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      front_active <= 1'b0;
      front_tone <= '0;
      front_slot <= 1'b0;
      normalize_start <= 1'b0;
    end else if (dump_valid) begin
      front_active <= 1'b1;
      front_tone <= '0;
      front_slot <= slot_next;
      normalize_start <= 1'b1;
    end else begin
      normalize_start <= 1'b0;
      if (take) begin
        if (front_tone == 3'(NUM_TONES - 1)) begin
          front_active <= 1'b0;
        end else begin
          front_tone <= front_tone + 3'd1;
          normalize_start <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      selected_i[g] = input_i[g*NUM_TONES];
      selected_q[g] = input_q[g*NUM_TONES];
      for (int k = 1; k < NUM_TONES; k++) begin
        if (front_tone == 3'(k)) begin
          selected_i[g] = input_i[g*NUM_TONES + k];
          selected_q[g] = input_q[g*NUM_TONES + k];
        end
      end
    end
  end

  // one chain per channel: normalize, vector, scale, range walk
  for (genvar g = 0; g < 2; g++) begin : g_channel
    vector_normalize u_normalize (
      .clk     (clk_engine),
      .rst_n   (dp_rst_n),
      .start   (normalize_start),
      .i_value (selected_i[g]),
      .q_value (selected_q[g]),
      .take    (take),
      .pending (normalize_pending[g]),
      .x_start (x_start[g]),
      .y_start (y_start[g]),
      .rotated (rotated[g]),
      .shift   (normalize_shift[g]),
      .busy    (normalize_busy[g])
    );

    cordic_vector u_cordic (
      .clk          (clk_engine),
      .rst_n        (dp_rst_n),
      .load         (take),
      .x_start      (x_start[g]),
      .y_start      (y_start[g]),
      .rotated      (rotated[g]),
      .shift_in     (normalize_shift[g]),
      .tone_in      (front_tone),
      .slot_in      (front_slot),
      .ready        (cordic_ready[g]),
      .result_valid (cordic_valid[g]),
      .phase        (cordic_phase[g]),
      .magnitude    (cordic_magnitude[g]),
      .shift        (cordic_shift[g]),
      .tone         (cordic_tone[g]),
      .slot         (cordic_slot[g]),
      .busy         (cordic_busy[g])
    );

    amplitude_scale u_amplitude (
      .clk          (clk_engine),
      .rst_n        (dp_rst_n),
      .start        (cordic_valid[g]),
      .magnitude_in (cordic_magnitude[g]),
      .shift_in     (cordic_shift[g]),
      .phase_in     (cordic_phase[g]),
      .tone_in      (cordic_tone[g]),
      .slot_in      (cordic_slot[g]),
      .recip        (bank_recip[cordic_slot[g]]),
      .result_valid (amplitude_valid[g]),
      .amplitude    (amplitude[g]),
      .phase        (amplitude_phase[g]),
      .tone         (amplitude_tone[g]),
      .slot         (amplitude_slot[g]),
      .busy         (amplitude_busy[g])
    );

    range_walk #(
      .NUM_TONES (NUM_TONES)
    ) u_range_walk (
      .clk          (clk_engine),
      .rst_n        (dp_rst_n),
      .start        (amplitude_valid[g]),
      .amplitude_in (amplitude[g]),
      .phase_in     (amplitude_phase[g]),
      .tone_in      (amplitude_tone[g]),
      .slot_in      (amplitude_slot[g]),
      .temperature  (bank_temperature[amplitude_slot[g]]),
      .read_enable  (read_enable[g*NUM_TONES +: NUM_TONES]),
      .read_address (read_address[g*9 +: 9]),
      .read_data    (table_rdata[g*NUM_TONES*16 +: NUM_TONES*16]),
      .reading      (reading[g]),
      .result_valid (walk_valid[g]),
      .corrected    (walk_corrected[g]),
      .amplitude    (walk_amplitude[g]),
      .tone         (walk_tone[g]),
      .slot         (walk_slot[g]),
      .busy         (walk_busy[g])
    );
  end

  // memory ports and table access
  table_port #(
    .NUM_TONES (NUM_TONES)
  ) u_table_port (
    .clk          (clk_engine),
    .rst_n        (dp_rst_n),
    .read_enable  (read_enable),
    .read_address (read_address),
    .reading      (reading),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .table_men    (table_men),
    .table_wen    (table_wen),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_rdata  (table_rdata),
    .busy         (table_busy)
  );

  // corrected phases of the point
  always_ff @(posedge clk_engine or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      corrected <= '0;
      amplitude_tone0[0] <= '0;
      amplitude_tone0[1] <= '0;
      channel_done <= '0;
      done_slot <= 1'b0;
    end else begin
      if (reference_cycle) begin
        channel_done <= '0;
      end
      for (int g = 0; g < 2; g++) begin
        if (walk_valid[g]) begin
          for (int k = 0; k < NUM_TONES; k++) begin
            if (walk_tone[g] == 3'(k)) begin
              corrected[(g*NUM_TONES + k)*16 +: 16] <= walk_corrected[g];
            end
          end
          if (walk_tone[g] == 3'd0) begin
            amplitude_tone0[g] <= walk_amplitude[g][15:4];
          end
          if (walk_tone[g] == 3'(NUM_TONES - 1)) begin
            channel_done[g] <= 1'b1;
          end
          done_slot <= walk_slot[g];
        end
      end
    end
  end

  // reference cycle: store, subtraction and the record flags are decided
  // here, so an overrun from this cycle on no longer touches the point
  assign reference_cycle = &channel_done;
  assign poisoned = bank_poisoned[done_slot] | overrun;
  assign reference_point = bank_ref_all[done_slot] & ~poisoned;

  reference_store #(
    .NUM_TONES (NUM_TONES)
  ) u_reference_store (
    .clk_engine      (clk_engine),
    .clk_free        (clk_free),
    .rst_n           (dp_rst_n),
    .test_mode       (test_mode),
    .strobe          (reference_cycle),
    .corrected       (corrected),
    .reference_point (reference_point),
    .sat_hi          (bank_sat_hi[done_slot]),
    .sat_lo          (bank_sat_lo[done_slot]),
    .overrun         (overrun),
    .measured        (measured),
    .ref_ok          (ref_ok),
    .valid           (ref_valid)
  );

  phase_unwrap #(
    .NUM_TONES (NUM_TONES)
  ) u_unwrap (
    .clk      (clk_engine),
    .rst_n    (dp_rst_n),
    .start    (unwrap_start),
    .measured (measured),
    .shifts   (bank_shifts[done_slot]),
    .done     (unwrap_done),
    .range    (range),
    .busy     (unwrap_busy)
  );

  // record
  always_ff @(posedge clk_engine or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      unwrap_start <= 1'b0;
      rec_valid <= 1'b0;
      rec_data <= '0;
      rec_last <= 1'b0;
    end else begin
      unwrap_start <= reference_cycle;
      rec_valid <= unwrap_done;

      if (reference_cycle) begin
        rec_data[39:28] <= bank_sat_hi[done_slot] ? amplitude_tone0[1] : amplitude_tone0[0];
        rec_data[27] <= bank_sat_hi[done_slot];
        rec_data[26] <= bank_sat_hi[done_slot];
        rec_data[25] <= bank_sat_lo[done_slot];
        rec_data[24] <= reference_point;
        rec_data[22] <= bank_ref_any[done_slot] & ~bank_ref_all[done_slot];
        rec_data[21] <= bank_line_start[done_slot];
        rec_last <= bank_line_last[done_slot];
        rec_data[20] <= poisoned;
        rec_data[19:16] <= bank_line_index[done_slot];
        rec_data[15:0] <= bank_point_index[done_slot];
      end

      if (unwrap_done) begin
        rec_data[63:40] <= range;
        rec_data[23] <= ref_ok;
      end
    end
  end

  // clock-gate enable, on the free clock; this register sees dump_valid one
  // cycle late, so the gate enable must also take dump_valid directly
  assign activity = front_active | normalize_start | (|normalize_busy) | (|cordic_busy)
                    | (|amplitude_busy) | (|walk_busy) | (|channel_done) | unwrap_start
                    | unwrap_busy | rec_valid | table_busy;

  always_ff @(posedge clk_free or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      engine_busy <= 1'b0;
    end else begin
      engine_busy <= dump_valid | tbl_req | activity;
    end
  end

endmodule
