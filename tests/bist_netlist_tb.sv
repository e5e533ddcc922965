`timescale 1ns/1ps

module bist_netlist_tb;

  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime ADC_PERIOD = 20.0;
  localparam realtime SPI_PERIOD = 50.0;
  localparam realtime BIST_LIMIT = 500.0e3;
  localparam bit [6:0] ID = 7'h00;
  localparam bit [6:0] STATUS = 7'h10;
  localparam bit [6:0] IRQ_ENABLE = 7'h11;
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

  int irq_rises = 0;

  always @(posedge irq)
    irq_rises++;

  // one BIST run: start, then poll until BUSY falls; the result line names the run
  task automatic bist_run(input string name);
    logic [31:0] status;
    logic [31:0] unused;
    logic [31:0] bist;
    realtime start;
    int rises;
    int changes;

    rises = irq_rises;
    changes = sram_checks::enable_changes;
    spi_frame(1'b1, BIST, 32'h1, unused);
    start = $realtime;
    spi_frame(1'b0, BIST, '0, bist);
    if (bist !== 32'h1)
      $fatal(1, "bist: %s: BIST read 0x%08h just after the start, BUSY alone expected", name, bist);
    while (bist[0] === 1'b1) begin
      if ($realtime - start > BIST_LIMIT)
        $fatal(1, "bist: %s: still busy %0.1f us after the start", name, ($realtime - start) / 1000.0);
      repeat (300) @(posedge clk_core);
      spi_frame(1'b0, BIST, '0, bist);
    end
    spi_frame(1'b0, STATUS, '0, status);
    $display("bist: %s done after about %0.1f us, BIST 0x%08h, STATUS 0x%08h, irq %b rose %0d times, A_BIST_EN changed %0d times",
             name, ($realtime - start) / 1000.0, bist, status, irq, irq_rises - rises,
             sram_checks::enable_changes - changes);
  endtask

  initial begin
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] unused;
    int tones;

    repeat (20) @(posedge clk_core);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (100) @(posedge clk_core);
    sram_checks::enable_armed = 1'b1;

    spi_frame(1'b0, ID, '0, id);
    if ($isunknown(id) || id[31:8] !== 24'h4D5001)
      $fatal(1, "bist: ID read 0x%08h, expected 0x4D5001nn", id);
    tones = int'(id[7:0]);
    $display("bist: ID 0x%08h, %0d tones, %0d memories", id, tones, 2 * tones + 2);

    spi_frame(1'b0, BIST, '0, status);
    if (status !== 32'h0)
      $fatal(1, "bist: BIST read 0x%08h before the start, 0 expected", status);
    spi_frame(1'b1, IRQ_ENABLE, 32'hF, unused);
    bist_run("clean");

    // a stuck cell in range-walk table 4 and one in buffer bank 1
    sram_checks::fault_name[0] = "g_table_sram[4]";
    sram_checks::fault_word[0] = 300;
    sram_checks::fault_bit[0] = 9;
    sram_checks::fault_value[0] = 1'b1;
    sram_checks::fault_name[1] = "g_buffer_sram[1]";
    sram_checks::fault_word[1] = 77;
    sram_checks::fault_bit[1] = 45;
    sram_checks::fault_value[1] = 1'b0;
    sram_checks::fault_macros = 0;
    sram_checks::fault_version++;
    bist_run("stuck cells");
    $display("bist: stuck cells placed in %0d memories", sram_checks::fault_macros);

    sram_checks::fault_name[0] = "";
    sram_checks::fault_name[1] = "";
    sram_checks::fault_macros = 0;
    sram_checks::fault_version++;
    bist_run("after the stuck cells");
    $display("bist: stuck cells left in %0d memories", sram_checks::fault_macros);
    $display("bist: A_BIST_EN changed next to an access %0d times", sram_checks::enable_errors);
    $finish;
  end

endmodule
