`timescale 1ns/1ps

module bist_netlist_tb;

  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime ADC_PERIOD = 20.0;
  localparam realtime SPI_PERIOD = 50.0;
  localparam realtime BIST_LIMIT = 500.0e3;
  localparam bit [6:0] ID = 7'h00;
  localparam bit [6:0] BIST = 7'h14;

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

  // one SPI frame in mode 0: command, turnaround, 32 data bits, MSB first
  task automatic spi_frame(input bit write, input bit [6:0] address, input bit [31:0] write_data,
                           output logic [31:0] read_data);
    bit [7:0] command;
    command = {write, address};
    spi_cs_n = 1'b0;
    #(SPI_PERIOD);
    for (int edge_count = 1; edge_count <= 48; edge_count++) begin
      if (edge_count <= 8)
        spi_mosi = command[8 - edge_count];
      else if (edge_count >= 17)
        spi_mosi = write_data[48 - edge_count];
      else
        spi_mosi = 1'b0;
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b1;
      if (edge_count >= 17)
        read_data[48 - edge_count] = spi_miso;
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD);
    spi_cs_n = 1'b1;
    #(2 * SPI_PERIOD);
  endtask

  initial begin
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] unused;
    bit [31:0] srams;
    realtime start;
    int tones;

    repeat (20) @(posedge clk_core);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (100) @(posedge clk_core);

    spi_frame(1'b0, ID, '0, id);
    if ($isunknown(id) || id[31:8] !== 24'h4D5001)
      $fatal(1, "bist: ID read 0x%08h, expected 0x4D5001nn", id);
    tones = int'(id[7:0]);
    srams = ((32'h1 << (2 * tones + 2)) - 1) << 16;
    $display("bist: ID 0x%08h, %0d tones, %0d memories", id, tones, 2 * tones + 2);

    spi_frame(1'b0, BIST, '0, status);
    if (status !== 32'h0)
      $fatal(1, "bist: BIST read 0x%08h before the start, 0 expected", status);

    // start, then poll until BUSY falls
    spi_frame(1'b1, BIST, 32'h1, unused);
    start = $realtime;
    spi_frame(1'b0, BIST, '0, status);
    if (status[0] !== 1'b1)
      $fatal(1, "bist: BIST read 0x%08h just after the start, BUSY expected", status);
    while (status[0] === 1'b1) begin
      if ($realtime - start > BIST_LIMIT)
        $fatal(1, "bist: still busy %0.1f us after the start", ($realtime - start) / 1000.0);
      repeat (300) @(posedge clk_core);
      spi_frame(1'b0, BIST, '0, status);
    end
    $display("bist: done after about %0.1f us, BIST 0x%08h", ($realtime - start) / 1000.0, status);

    if ($isunknown(status) || status[2:0] !== 3'b110 || (status & srams) !== 32'h0 || (status & ~(srams | 32'h7)) !== 32'h0)
    begin
      $display("BIST FAIL");
      $error("bist: BIST 0x%08h, expected DONE and PASS with no memory failing", status);
    end
    else
      $display("BIST PASS");
    $finish;
  end

endmodule
