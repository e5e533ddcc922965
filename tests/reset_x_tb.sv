`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime ADC_PERIOD = 20.0;
  localparam realtime SPI_PERIOD = 50.0;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 2000;
  localparam int OUTPUTS = 5;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;

  // a small ADC signal, so that the capture path carries data
  always @(negedge adc_clk) begin
    adc_hi <= adc_hi + 12'd37;
    adc_lo <= adc_lo - 12'd11;
  end

  string names [OUTPUTS] = '{"port_valid", "port_clk", "spi_miso", "irq", "port_data"};
  int unknown [OUTPUTS];
  int samples;
  bit checking = 1'b0;

  // strobe every output just before each clk_core edge
  always @(clk_core) begin
    #(CORE_PERIOD / 2.0 - 0.1);
    if (checking) begin
      logic [OUTPUTS-1:0] bad;
      bad = {$isunknown(port_data), $isunknown(irq), $isunknown(spi_miso), $isunknown(port_clk),
             $isunknown(port_valid)};
      for (int i = 0; i < OUTPUTS; i++)
        if (bad[i]) begin
          if (unknown[i] == 0)
            $display("xreset: %s first unknown at %0.3f ns", names[i], $realtime);
          unknown[i]++;
        end
      samples++;
    end
  end

  // one SPI read in mode 0: command, turnaround, 32 data bits
  task automatic spi_read(input bit [6:0] address, output logic [31:0] data);
    bit [7:0] command;
    command = {1'b0, address};
    spi_cs_n = 1'b0;
    #(SPI_PERIOD);
    for (int edge_count = 1; edge_count <= 48; edge_count++) begin
      spi_mosi = edge_count <= 8 ? command[8 - edge_count] : 1'b0;
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b1;
      if (edge_count >= 17)
        data[48 - edge_count] = spi_miso;
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD);
    spi_cs_n = 1'b1;
    #(2 * SPI_PERIOD);
  endtask

  initial begin
    logic [31:0] id;
    int failures;

    // outputs are judged once the asynchronous reset has acted
    repeat (2) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;

    repeat (100) @(posedge clk_core);
    spi_read(7'h00, id);
    $display("xreset: ID read 0x%08h", id);
    repeat (RUN_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xreset: %s unknown in %0d of %0d samples", names[i], unknown[i], samples);
      failures += unknown[i];
    end
    if ($isunknown(id) || id[31:8] !== 24'h4D5001) begin
      $display("xreset: ID 0x%08h, expected 0x4D5001nn", id);
      failures++;
    end
    if (failures == 0)
      $display("XRESET PASS");
    else begin
      $display("XRESET FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
