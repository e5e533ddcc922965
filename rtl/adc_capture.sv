module adc_capture (
  input  logic         adc_clk,
  input  logic         adc_rst_n,
  input  logic         test_mode,
  input  logic [11:0]  adc_hi,
  input  logic [11:0]  adc_lo,
  input  logic         point_sync,
  input  logic         ref_flag,
  input  logic [3:0]   read_gray,
  output logic [3:0]   write_gray,
  output logic [215:0] fifo_words
);

  localparam int WordBits = 27;
  localparam int Depth = 8;

  logic [11:0]         hi_q;
  logic [11:0]         lo_q;
  logic [11:0]         hi_d;
  logic [11:0]         lo_d;
  logic                captured;
  logic                point_sync_s;
  logic                point_sync_d;
  logic                ref_s;
  logic                sync_edge;
  logic                sync_pending;
  logic                gap_pending;
  logic [3:0]          read_gray_s;
  logic [3:0]          write_bin;
  logic [3:0]          write_bin_next;
  logic                full;
  logic                write_en;
  logic [WordBits-1:0] word;

  // every word has one driver, on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [WordBits-1:0] store [Depth];
  /* verilator lint_on MULTIDRIVEN */

  // capture registers
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      hi_q <= '0;
      lo_q <= '0;
      hi_d <= '0;
      lo_d <= '0;
      captured <= 1'b0;
    end else begin
      hi_q <= adc_hi;
      lo_q <= adc_lo;
      hi_d <= hi_q;
      lo_d <= lo_q;
      captured <= 1'b1;
    end
  end

  // the second sample stage matches the flag synchronizers, so a sample and the flags at the pins in the same cycle share a word

  // point sync and reference flag
  sync_2ff u_sync_point (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (point_sync),
    .q     (point_sync_s)
  );

  sync_2ff u_sync_ref (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (ref_flag),
    .q     (ref_s)
  );

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      point_sync_d <= 1'b0;
    end else begin
      point_sync_d <= point_sync_s;
    end
  end

  assign sync_edge = point_sync_s & ~point_sync_d;

  // read pointer from the core
  for (genvar b = 0; b < 4; b++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (adc_clk),
      .rst_n (adc_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_s[b])
    );
  end

  // write pointer
  assign full = write_gray == {~read_gray_s[3:2], read_gray_s[1:0]};
  assign write_en = captured & ~full;
  assign write_bin_next = write_bin + 4'd1;

  // a sync edge on a dropped sample moves to the next written word, so that the line still starts
  assign word = {gap_pending, sync_edge | sync_pending, ref_s, hi_d, lo_d};

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      gap_pending <= 1'b0;
      sync_pending <= 1'b0;
    end else if (write_en) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
      gap_pending <= 1'b0;
      sync_pending <= 1'b0;
    end else if (captured) begin
      gap_pending <= 1'b1;
      sync_pending <= sync_pending | sync_edge;
    end
  end

  // word storage, read by the core behind the synchronized write pointer; each word
  // has a clock gate that passes only the edge that writes it
  for (genvar i = 0; i < Depth; i++) begin : g_word
    logic write_word;
    logic clk_word;

    assign write_word = write_en && write_bin[2:0] == i[2:0];

    clock_gate u_gate_word (
      .clk         (adc_clk),
      .enable      (write_word),
      .test_enable (test_mode),
      .gated_clk   (clk_word)
    );

    always_ff @(posedge clk_word or negedge adc_rst_n) begin
      if (!adc_rst_n) begin
        store[i] <= '0;
      end else begin
        store[i] <= word;
      end
    end

    assign fifo_words[i*WordBits +: WordBits] = store[i];
  end

endmodule
