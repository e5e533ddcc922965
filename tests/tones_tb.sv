`timescale 1ns/1ps

module tones_tb #(
  parameter int NUM_TONES = 3
);

  localparam int OFFSETS = 16;
  localparam realtime CORE_PERIOD = 8.333;

  logic clk_core = 1'b0;
  logic rst_n;
  wire adc_clk;
  wire [11:0] adc_hi;
  wire [11:0] adc_lo;
  wire point_sync;
  wire ref_flag;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire port_clk;
  wire [7:0] port_data;
  wire port_valid;
  wire port_ready;
  wire irq;
  wire [7:0] scan_out;

  muslin_core #(
    .NUM_TONES(NUM_TONES)
  ) dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .adc_hi(adc_hi),
    .adc_lo(adc_lo),
    .point_sync(point_sync),
    .ref_flag(ref_flag),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .port_clk(port_clk),
    .port_data(port_data),
    .port_valid(port_valid),
    .port_ready(port_ready),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  adc_source adc (
    .adc_clk(adc_clk),
    .adc_hi(adc_hi),
    .adc_lo(adc_lo),
    .point_sync(point_sync),
    .ref_flag(ref_flag)
  );

  spi_master spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  port_receiver receiver (
    .port_clk(port_clk),
    .port_data(port_data),
    .port_valid(port_valid),
    .port_ready(port_ready)
  );

  port_monitor monitor (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .port_clk(port_clk),
    .port_data(port_data),
    .port_valid(port_valid),
    .spi_miso(spi_miso),
    .irq(irq),
    .data_path_reset(1'b0),
    .launch_check(1'b1)
  );

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  initial begin
    #(2.0e6);
    fail("watchdog");
  end

  // root gates below the ungated branch, counted while the chip is idle
  bit counting = 1'b0;
  int corr_edges = 0;
  int engine_edges = 0;
  int buffer_edges = 0;

  always @(posedge dut.clk_corr)
    if (counting)
      corr_edges++;

  always @(posedge dut.clk_engine)
    if (counting)
      engine_edges++;

  always @(posedge dut.clk_buf)
    if (counting)
      buffer_edges++;

  // The unwrap's shift register loads only at a start. Between starts it follows nothing, so
  // the bank of the next point can never reach an unwrap in progress.
  logic [4*NUM_TONES-5:0] shifts_before;
  logic start_before;

  always @(posedge dut.u_phase_engine.u_unwrap.clk) begin
    shifts_before <= dut.u_phase_engine.u_unwrap.work_shifts;
    start_before <= dut.u_phase_engine.u_unwrap.start;
  end

  always @(negedge dut.u_phase_engine.u_unwrap.clk)
    if (dut.u_phase_engine.u_unwrap.rst_n === 1'b1 && start_before === 1'b0 &&
        dut.u_phase_engine.u_unwrap.work_shifts !== shifts_before)
      fail($sformatf("unwrap shift register went from %h to %h at %0t without a start", shifts_before,
                     dut.u_phase_engine.u_unwrap.work_shifts, $realtime));

  bit [39:0] writes [0:255];
  bit [63:0] expected [0:255];
  bit [63:0] masks [0:15];
  bit [31:0] info [0:15];

  // one line of a reference point and three measurement points, each dumped 100 cycles after the last
  initial begin
    string base;
    bit [31:0] data;
    bit [OFFSETS-1:0] live;
    bit [OFFSETS-1:0] next;
    int records;
    real spacing;
    real worst;

    base = $sformatf("tests/cases/tones%0d", NUM_TONES);
    $readmemh({base, "_info.hex"}, info);
    $readmemh({base, "_spi.hex"}, writes);
    $readmemh({base, "_expect.hex"}, expected);
    $readmemh({base, "_mask.hex"}, masks);
    adc.load({base, "_adc.hex"});
    records = info[2];
    if (info[4] != NUM_TONES || info[3] != OFFSETS)
      fail($sformatf("no scenario %s for NUM_TONES %0d", base, NUM_TONES));

    rst_n = 1'b1;
    adc.running = 1'b1;
    receiver.ready_mode = receiver.ALWAYS;
    #(1.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(100.0);

    // every engine register takes its reset value, the bank pointer included
    if (dut.u_phase_engine.slot_next !== 1'b0)
      fail($sformatf("engine bank pointer %b after the chip reset", dut.u_phase_engine.slot_next));

    spi.read(7'h00, data);
    if (data !== {16'h4D50, 8'h01, 8'(NUM_TONES)})
      fail($sformatf("ID read 0x%08h", data));

    for (int i = 0; i < info[1] - 1; i++)
      spi.write(writes[i][38:32], writes[i][31:0]);
    fork
      spi.write(7'h01, 32'h0);
      begin
        @(spi.last_edge);
        adc.period = 2.0 * CORE_PERIOD * 0.9995;
        adc.play(0, info[0]);
      end
    join

    while (receiver.records.size() < records)
      #(1000.0);
    adc.wait_played();
    #(5000.0);
    if (receiver.records.size() != records)
      fail($sformatf("%0d records, %0d expected", receiver.records.size(), records));

    // records leave on port cycles, so back-to-back points show as exactly 100 cycles apart
    worst = 0.0;
    for (int j = 1; j < records; j++) begin
      spacing = (receiver.record_times[j] - receiver.record_times[j - 1]) / CORE_PERIOD;
      if (spacing > worst)
        worst = spacing;
    end
    $display("NUM_TONES %0d: longest record spacing %0.1f cycles", NUM_TONES, worst);
    if (worst > 100.5)
      fail($sformatf("record spacing %0.1f cycles, the engine is slower than one point per 100 cycles", worst));

    live = '1;
    for (int j = 0; j < records; j++) begin
      next = '0;
      for (int offset = 0; offset < OFFSETS; offset++)
        if (live[offset] && (receiver.records[j] & masks[j]) == (expected[offset * records + j] & masks[j]))
          next[offset] = 1'b1;
      if (next == 0) begin
        for (int offset = 0; offset < OFFSETS; offset++)
          if (live[offset])
            $display("  start offset %0d expects %016h", offset, expected[offset * records + j]);
        fail($sformatf("record %0d received at %0t is %016h, no open start offset expects it", j,
                       receiver.record_times[j], receiver.records[j]));
      end
      live = next;
    end
    $display("NUM_TONES %0d: %0d records match, open start offsets %04h", NUM_TONES, records, live);

    // Idle: no line, the engine and buffer empty, the serializer done. The ADC runs on and the FIFO
    // is read, but the correlator, engine and buffer gates must pass no edge.
    spi.read(7'h10, data);
    if (data[9:8] !== 2'b10)
      fail($sformatf("STATUS 0x%08h after the line, IDLE expected", data));
    counting = 1'b1;
    #(2000.0);
    counting = 1'b0;
    $display("NUM_TONES %0d: idle for 2 us, gate edges %0d correlator, %0d engine, %0d buffer", NUM_TONES,
             corr_edges, engine_edges, buffer_edges);
    if (corr_edges != 0 || engine_edges != 0 || buffer_edges != 0)
      fail("a root clock gate passed edges while the chip was idle");
    $display("BENCH PASS");
    $finish;
  end

endmodule
