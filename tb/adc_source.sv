`timescale 1ns/1ps

module adc_source #(
  parameter int WORDS = 8192
) (
  output logic        adc_clk,
  output logic [11:0] adc_hi,
  output logic [11:0] adc_lo,
  output logic        point_sync,
  output logic        ref_flag
);

  realtime period = 20.0;
  realtime data_delay = 4.0;
  bit running = 1'b0;

  // lines first..last-1 are captured after cycles of burst_period
  realtime burst_period = 10.0;
  int burst_first = 0;
  int burst_last = 0;

  // stimulus line: [26] captured after a cycle of burst_period, [25] ref_flag, [24] point_sync,
  // [23:12] adc_hi, [11:0] adc_lo
  logic [31:0] stimulus [0:WORDS-1];
  int play_next = 0;
  int play_end = 0;
  bit started = 1'b0;
  bit [31:0] noise = 32'h1234_5678;

  longint edges = 0;
  longint played = 0;
  realtime last_edge;

  initial begin
    adc_clk = 1'b0;
    adc_hi = '0;
    adc_lo = '0;
    point_sync = 1'b0;
    ref_flag = 1'b0;
  end

  function automatic void load(input string path);
    for (int i = 0; i < WORDS; i++)
      stimulus[i] = 32'h0;
    $readmemh(path, stimulus);
  endfunction

  // line first is captured at the next rising edge, then one line per cycle
  function automatic void play(input int first, input int count);
    play_next = first;
    play_end = first + count;
    started = 1'b1;
    if ($realtime - last_edge >= data_delay)
      next_word();
  endfunction

  function automatic bit playing();
    return play_next < play_end;
  endfunction

  task automatic wait_played();
    while (play_next < play_end)
      @(posedge adc_clk);
  endtask

  // before the first line the data moves below full scale, after the last line it holds
  function automatic void next_word();
    bit [31:0] word;

    if (play_next < play_end) begin
      word = stimulus[play_next];
      play_next++;
      played++;
      ref_flag = word[25];
      point_sync = word[24];
      adc_hi = word[23:12];
      adc_lo = word[11:0];
    end else if (!started) begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      point_sync = 1'b0;
      ref_flag = 1'b0;
      adc_hi = {{3{noise[8]}}, noise[8:0]};
      adc_lo = {{5{noise[24]}}, noise[22:16]};
    end
  endfunction

  initial begin
    realtime cycle;

    forever begin
      wait (running);
      adc_clk = 1'b1;
      edges++;
      last_edge = $realtime;
      cycle = period;
      if (play_next >= burst_first && play_next < burst_last)
        cycle = burst_period;
      if (play_next < play_end && stimulus[play_next][26])
        cycle = burst_period;
      #(data_delay);
      next_word();
      #(cycle / 2.0 - data_delay);
      adc_clk = 1'b0;
      #(cycle / 2.0);
    end
  end

endmodule
