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

  // ADC output window: a word is valid from valid_from after one rising edge to hold_for
  // after the next, and unknown in between
  realtime valid_from = 9.0;
  realtime hold_for = 1.0;

  // The flags change flag_lead before the edge that takes them, more than the one core period
  // that bounds their path to the synchronizers, so they travel with the pair of that edge and
  // never with the next. At 50 MHz that is 1 ns after the falling edge.
  realtime flag_lead = 9.0;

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

  // word for the next rising edge
  logic [11:0] next_hi = '0;
  logic [11:0] next_lo = '0;
  logic        next_sync = 1'b0;
  logic        next_ref = 1'b0;

  longint edges = 0;
  longint played = 0;
  realtime last_edge;
  realtime cycle = 20.0;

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
    realtime since;

    play_next = first;
    play_end = first + count;
    started = 1'b1;
    since = $realtime - last_edge;
    if (since >= hold_for) begin
      next_word();
      if (since >= valid_from)
        show_data();
      if (since >= cycle - flag_lead)
        show_flags();
    end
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
      next_ref = word[25];
      next_sync = word[24];
      next_hi = word[23:12];
      next_lo = word[11:0];
    end else if (!started) begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      next_sync = 1'b0;
      next_ref = 1'b0;
      next_hi = {{3{noise[8]}}, noise[8:0]};
      next_lo = {{5{noise[24]}}, noise[22:16]};
    end
  endfunction

  function automatic void show_data();
    adc_hi = next_hi;
    adc_lo = next_lo;
  endfunction

  function automatic void show_flags();
    point_sync = next_sync;
    ref_flag = next_ref;
  endfunction

  // overdriven bursts keep valid_from inside the cycle, so they stop at 10 ns
  initial begin
    realtime data_at;
    realtime flags_at;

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
      data_at = last_edge + valid_from;
      flags_at = last_edge + ((cycle - flag_lead > hold_for) ? cycle - flag_lead : hold_for);
      fork
        begin
          #(hold_for);
          adc_hi = 'x;
          adc_lo = 'x;
          next_word();
          if (flags_at <= data_at) begin
            #(flags_at - $realtime) show_flags();
            #(data_at - $realtime) show_data();
          end else begin
            #(data_at - $realtime) show_data();
            #(flags_at - $realtime) show_flags();
          end
        end
        #(cycle / 2.0) adc_clk = 1'b0;
      join
      #(last_edge + cycle - $realtime);
    end
  end

endmodule
