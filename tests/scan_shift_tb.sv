`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam realtime PERIOD = 50.0;
  localparam realtime STROBE = 2.0;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic adc_clk = 1'b0;
  logic [11:0] adc_hi = '0;
  logic [11:0] adc_lo = '0;
  logic point_sync = 1'b0;
  logic ref_flag = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic port_ready = 1'b1;
  wire spi_miso;
  wire port_clk;
  wire [7:0] port_data;
  wire port_valid;
  wire irq;

  muslin_chip dut (
    .adc_hi(adc_hi),
    .adc_lo(adc_lo),
    .adc_clk(adc_clk),
    .port_data(port_data),
    .port_valid(port_valid),
    .port_clk(port_clk),
    .port_ready(port_ready),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .point_sync(point_sync),
    .ref_flag(ref_flag),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .irq(irq)
  );

  int cycles [CHAINS];
  bit pattern [$];
  logic [CHAINS-1:0] applied [$];
  logic [CHAINS-1:0] seen [$];

  // signature of the chain, both levels held, a toggle, a walking one
  function automatic void base_pattern(input int chain, ref bit bits [$]);
    bits = {1'b1, 1'b0, chain[2], chain[1], chain[0], !chain[2], !chain[1], !chain[0]};
    repeat (8) bits.push_back(1'b0);
    repeat (8) bits.push_back(1'b1);
    for (int i = 0; i < 16; i++)
      bits.push_back(i[0]);
    for (int gap = 1; gap <= 6; gap++) begin
      bits.push_back(1'b1);
      repeat (gap) bits.push_back(1'b0);
    end
  endfunction

  // the base pattern, then its complement, so that every bit is seen in both polarities
  function automatic bit scan_bit(input int chain, input int index);
    bit bits [$];
    base_pattern(chain, bits);
    if (index < bits.size())
      return bits[index];
    if (index < 2 * bits.size())
      return !bits[index - bits.size()];
    return chain[0] ^ index[0];
  endfunction

  int pattern_bits;
  int longest;
  int failures;

  initial begin
    bit bits [$];

    base_pattern(0, bits);
    pattern_bits = 2 * bits.size();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("cycles%0d=%%d", chain), cycles[chain]))
        $fatal(1, "scan: no +cycles%0d given", chain);
      if (cycles[chain] < 1 || cycles[chain] > MAX_CYCLES)
        $fatal(1, "scan: chain %0d of %0d cycles is out of range", chain, cycles[chain]);
      longest = cycles[chain] > longest ? cycles[chain] : longest;
    end
    $display("scan: %0d pattern bits, %0d shift cycles at %0.1f ns", pattern_bits, longest + pattern_bits,
             PERIOD);

    // scan_in changes at the falling edge, outputs are strobed just before the rising edge
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      logic [CHAINS-1:0] word;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - (longest - cycles[chain]);
        word[chain] = index < 0 ? chain[0] ^ cycle[0] : scan_bit(chain, index);
      end
      adc_hi[CHAINS-1:0] = word;
      applied.push_back(word);
      #(PERIOD / 2.0 - STROBE);
      seen.push_back(port_data);
      #(STROBE);
      clk_core = 1'b1;
      #(PERIOD / 2.0);
      clk_core = 1'b0;
    end
    #(PERIOD / 2.0 - STROBE);
    seen.push_back(port_data);

    // a bit applied before rising edge n is seen at the strobe before edge n + cycles
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int mismatches;
      int lag;
      int found;

      first = longest - cycles[chain];
      mismatches = 0;
      for (int index = 0; index < pattern_bits; index++) begin
        int cycle;
        cycle = first + index;
        if (seen[cycle + cycles[chain]][chain] !== applied[cycle][chain]) begin
          if (mismatches == 0)
            $display("scan: chain %0d bit %0d applied %b at cycle %0d, port_data[%0d] %b after %0d cycles",
                     chain, index, applied[cycle][chain], cycle, chain, seen[cycle + cycles[chain]][chain],
                     cycles[chain]);
          mismatches++;
        end
      end

      // where the pattern does come out, for the diagnosis
      found = -1;
      if (mismatches != 0) begin
        for (lag = 0; lag < seen.size() - first - pattern_bits + 1 && found < 0; lag++) begin
          int errors;
          errors = 0;
          for (int index = 0; index < pattern_bits; index++)
            if (seen[first + index + lag][chain] !== applied[first + index][chain])
              errors++;
          if (errors == 0)
            found = lag;
        end
      end

      if (mismatches == 0)
        $display("scan: chain %0d of %0d cycles adc_hi[%0d] to port_data[%0d] %0d bits pass", chain, cycles[chain],
                 chain, chain, pattern_bits);
      else begin
        $display("scan: chain %0d of %0d cycles adc_hi[%0d] to port_data[%0d] %0d of %0d bits fail, %s", chain,
                 cycles[chain], chain, chain, mismatches, pattern_bits,
                 found < 0 ? "the pattern is not seen" : $sformatf("the pattern is seen after %0d cycles", found));
        failures++;
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL %0d chains", failures);
      $error("scan shift failed on %0d chains", failures);
    end
    $finish;
  end

endmodule
