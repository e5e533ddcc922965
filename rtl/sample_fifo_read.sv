module sample_fifo_read (
  input  logic         clk_free,
  input  logic         dp_rst_n,
  input  logic         test_mode,
  input  logic [3:0]   write_gray,
  input  logic [215:0] fifo_words,
  output logic [3:0]   read_gray,
  output logic         sample_valid,
  output logic [11:0]  sample_hi,
  output logic [11:0]  sample_lo,
  output logic         sample_ref,
  output logic         sample_sync_edge,
  output logic         sample_gap,
  output logic         overrun
);

  localparam int WordBits = 27;

  logic [3:0]          write_gray_s;
  logic [3:0]          read_bin;
  logic [3:0]          read_bin_next;
  logic                empty;
  logic                read_en;
  logic                clk_read;
  logic [WordBits-1:0] word;

  // write pointer from the capture side
  for (genvar b = 0; b < 4; b++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (clk_free),
      .rst_n (dp_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_s[b])
    );
  end

  // one read every second cycle at most
  assign empty = read_gray == write_gray_s;
  assign read_en = ~empty & ~sample_valid;
  assign read_bin_next = read_bin + 4'd1;
  assign word = fifo_words[read_bin[2:0]*WordBits +: WordBits];

  // the pointer and the word registers load only on a read
  clock_gate u_gate_read (
    .clk         (clk_free),
    .enable      (read_en),
    .test_enable (test_mode),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // output word
  always_ff @(posedge clk_free or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_en;
    end
  end

  always_ff @(posedge clk_read or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sample_gap <= 1'b0;
      sample_sync_edge <= 1'b0;
      sample_ref <= 1'b0;
      sample_hi <= '0;
      sample_lo <= '0;
    end else begin
      sample_gap <= word[26];
      sample_sync_edge <= word[25];
      sample_ref <= word[24];
      sample_hi <= word[23:12];
      sample_lo <= word[11:0];
    end
  end

  // decoded from the output registers, so that every fifo bit enters the core through the read enable
  assign overrun = sample_valid & sample_gap;

endmodule
