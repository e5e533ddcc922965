`timescale 1ns/1ps

module muslin_tb;

  localparam bit [6:0] ID = 7'h00;
  localparam bit [6:0] CONTROL = 7'h01;
  localparam bit [6:0] LINE_POINTS = 7'h02;
  localparam bit [6:0] POINT_SAMPLES = 7'h03;
  localparam bit [6:0] POINT_RECIP = 7'h04;
  localparam bit [6:0] TEMPERATURE = 7'h05;
  localparam bit [6:0] UNWRAP_SHIFT = 7'h06;
  localparam bit [6:0] TONE_FREQ = 7'h08;
  localparam bit [6:0] STATUS = 7'h10;
  localparam bit [6:0] IRQ_ENABLE = 7'h11;
  localparam bit [6:0] BUFFER_LEVEL = 7'h12;
  localparam bit [6:0] REF_VALID = 7'h13;
  localparam bit [6:0] BIST = 7'h14;
  localparam bit [6:0] TABLE_ADDR = 7'h18;
  localparam bit [6:0] TABLE_DATA = 7'h19;
  localparam bit [6:0] SCRATCH = 7'h1F;

  localparam bit [31:0] FIFO_OVERRUN = 32'h1;
  localparam bit [31:0] BUFFER_OVERFLOW = 32'h2;
  localparam bit [31:0] SYNC_IGNORED = 32'h4;
  localparam bit [31:0] LINE_DONE = 32'h8;
  localparam bit [31:0] LINE_ACTIVE = 32'h100;
  localparam bit [31:0] IDLE = 32'h200;

  localparam int BUFFER_RECORDS = 1024;
  localparam int OFFSETS = 16;
  localparam int EXPECT_WORDS = 2048;
  localparam int MASK_WORDS = 128;
  localparam int WRITE_WORDS = 512;
  localparam int EVENT_WORDS = 16;

  // pins
  logic clk_core = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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

  logic data_path_reset = 1'b0;
  logic launch_check = 1'b1;
  int port_valid_rises = 0;

  always @(posedge port_valid)
    port_valid_rises++;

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
    .test_mode(test_mode),
    .data_path_reset(data_path_reset),
    .launch_check(launch_check)
  );

  string test_name = "workload";
  int seed = 1;
  realtime core_period = 8.333;
  realtime watchdog_ns = 4.0e6;
  realtime reset_to_frame = 100.0;
  int num_tones = 4;

  initial begin
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // registers through SPI
  task automatic reg_write(input bit [6:0] address, input bit [31:0] data);
    spi.write(address, data);
  endtask

  task automatic reg_read(input bit [6:0] address, output bit [31:0] data);
    spi.read(address, data);
  endtask

  // a read whose request, at the 8th spi_sclk edge, falls at the given time
  task automatic read_at(input bit [6:0] address, input realtime request, output bit [31:0] data);
    realtime lead;

    lead = spi.select_setup + 7.0 * 2.0 * spi.half_period;
    if ($realtime > request - lead)
      fail($sformatf("read of register 0x%02h due at %0t could not start in time", address, request));
    #(request - lead - $realtime);
    spi.read(address, data);
  endtask

  task automatic expect_reg(input bit [6:0] address, input bit [31:0] mask, input bit [31:0] value,
                            input string what);
    bit [31:0] data;

    spi.read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h read 0x%08h at %0t, expected 0x%08h under mask 0x%08h",
                     what, address, data, $realtime, value, mask));
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input realtime limit,
                             input string what);
    bit [31:0] data;
    realtime start;

    start = $realtime;
    reg_read(STATUS, data);
    while ((data & mask) != (value & mask)) begin
      if ($realtime - start > limit)
        fail($sformatf("%s: STATUS 0x%08h at %0t, waiting for 0x%08h under mask 0x%08h", what, data,
                       $realtime, value, mask));
      cycles(60);
      reg_read(STATUS, data);
    end
  endtask

  // chip reset, released between clock edges
  task automatic chip_reset(input realtime length);
    launch_check = 1'b0;
    rst_n = 1'b0;
    #(length);
    #($urandom_range(999) / 1000.0 * core_period);
    rst_n = 1'b1;
    receiver.flush();
    launch_check = 1'b1;
    #(reset_to_frame);
  endtask

  task automatic check_id();
    bit [31:0] data;

    reg_read(ID, data);
    if (data[31:8] !== 24'h4D5001)
      fail($sformatf("ID read 0x%08h at %0t, expected 0x4D5001nn", data, $realtime));
    num_tones = int'(data[7:0]);
    if (num_tones < 3 || num_tones > 5)
      fail($sformatf("ID gives NUM_TONES %0d", num_tones));
  endtask

  task automatic start_chip();
    rst_n = 1'b1;
    adc.running = 1'b1;
    receiver.ready_mode = receiver.ALWAYS;
    #(1.0);

    // a first pulse lets the reset synchronizers release, so that the chip reset after it
    // gives every asynchronous reset a falling edge, which an edge-driven simulation needs
    chip_reset(50.0);
    chip_reset(200.0);
    check_id();
  endtask

  // scenario files from the reference model
  string scenario;
  bit [39:0] writes [0:WRITE_WORDS-1];
  bit [63:0] expected [0:EXPECT_WORDS-1];
  bit [63:0] masks [0:MASK_WORDS-1];
  bit [31:0] info [0:15];
  bit [55:0] events [0:EVENT_WORDS-1];
  int lines;
  int write_count;
  int event_count;
  bit events_done;
  int per_offset;

  // received record k is compared with expected record k + skipped of every live offset
  bit [OFFSETS-1:0] live;
  int checked;
  int skipped;
  int repeat_records;
  int repeat_lines;
  int expected_total;
  int gap_at;
  bit gap_allowed;

  task automatic load_scenario(input string name);
    string base;

    scenario = name;
    base = {"tests/cases/", name};
    for (int i = 0; i < 16; i++)
      info[i] = '0;
    $readmemh({base, "_info.hex"}, info);
    $readmemh({base, "_spi.hex"}, writes);
    $readmemh({base, "_expect.hex"}, expected);
    $readmemh({base, "_mask.hex"}, masks);
    adc.load({base, "_adc.hex"});
    lines = info[0];
    write_count = info[1];
    per_offset = info[2];
    event_count = info[14];
    if (event_count > 0)
      $readmemh({base, "_events.hex"}, events);
    events_done = (event_count == 0);
    if (info[3] != OFFSETS)
      fail($sformatf("%s: %0d start offsets in the expected records", name, info[3]));
    if (info[4] != num_tones)
      fail($sformatf("%s is written for NUM_TONES %0d, the chip has %0d", name, info[4], num_tones));
    if (lines > adc.WORDS || per_offset > MASK_WORDS || per_offset * OFFSETS > EXPECT_WORDS ||
        write_count > WRITE_WORDS || event_count > EVENT_WORDS)
      fail($sformatf("%s does not fit the bench's memories", name));
    if (writes[write_count - 1] != {8'h01, 32'h0} || writes[write_count - 2] != {8'h01, 32'h1})
      fail($sformatf("%s does not end its writes with CONTROL 1, 0", name));
    receiver.clear();
    live = '1;
    checked = 0;
    skipped = 0;
    repeat_records = per_offset;
    repeat_lines = 0;
    expected_total = per_offset;
    gap_at = -1;
    gap_allowed = 1'b0;
  endtask

  // register writes, then the first ADC line at the adc_clk edge after the last spi_sclk edge
  task automatic apply_writes(input int first, input int last);
    for (int i = first; i < last; i++)
      reg_write(writes[i][38:32], writes[i][31:0]);
  endtask

  task automatic start_scenario(input int adc_first, input int adc_count);
    apply_writes(0, write_count - 1);
    fork
      reg_write(CONTROL, 32'h0);
      begin
        @(spi.last_edge);
        adc.play(adc_first, adc_count);
      end
    join
    if (event_count > 0)
      fork
        play_events();
      join_none
  endtask

  // writes during the scenario, each with its last spi_sclk edge at the ADC line it names
  task automatic play_events();
    int due;
    int lead;
    int landed;

    for (int i = 0; i < event_count; i++) begin
      due = int'(events[i][55:40]);
      lead = $rtoi((spi.select_setup + 47.0 * 2.0 * spi.half_period) / adc.period + 0.5);
      if (adc.play_next > due - lead)
        fail($sformatf("%s: write %0d due at ADC line %0d could not start in time (line %0d)", scenario, i, due,
                       adc.play_next));
      // adc_clk may be locked to another period meanwhile
      while (adc.play_next < due - lead) begin
        @(posedge adc_clk);
        lead = $rtoi((spi.select_setup + 47.0 * 2.0 * spi.half_period) / adc.period + 0.5);
      end
      fork
        begin
          @(spi.last_edge);
          landed = adc.play_next;
        end
      join_none
      reg_write(events[i][38:32], events[i][31:0]);
      $display("%s: register 0x%02h written with 0x%08h at ADC line %0d, due at %0d", scenario, events[i][38:32],
               events[i][31:0], landed, due);
    end
    events_done = 1'b1;
  endtask

  function automatic string describe(input bit [63:0] record);
    return $sformatf("range %06h amp %03h gain_low %b sat %b%b ref %b ref_ok %b ref_changed %b line_start %b overrun %b line %0d point %0d",
                     record[63:40], record[39:28], record[27], record[26], record[25], record[24],
                     record[23], record[22], record[21], record[20], record[19:16], record[15:0]);
  endfunction

  // a scenario replayed back to back repeats its records with line_index moved on
  function automatic bit [63:0] expected_record(input int offset, input int index);
    bit [63:0] record;
    int pass_count;

    pass_count = index / repeat_records;
    record = expected[offset * per_offset + index % repeat_records];
    record[19:16] = record[19:16] + 4'(pass_count * repeat_lines);
    return record;
  endfunction

  function automatic bit [OFFSETS-1:0] matching(input bit [63:0] record, input int index);
    bit [OFFSETS-1:0] result;
    bit [63:0] mask;

    mask = masks[index % repeat_records];
    result = '0;
    for (int offset = 0; offset < OFFSETS; offset++)
      if (live[offset] && ((record & mask) == (expected_record(offset, index) & mask)))
        result[offset] = 1'b1;
    return result;
  endfunction

  function automatic int nearest_offset(input bit [63:0] record, input int index);
    int best;
    int best_bits;
    int bits;

    best = 0;
    best_bits = 65;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      bits = $countones((record ^ expected_record(offset, index)) & masks[index % repeat_records]);
      if (live[offset] && bits < best_bits) begin
        best = offset;
        best_bits = bits;
      end
    end
    return best;
  endfunction

  task automatic check_records();
    bit [63:0] record;
    bit [OFFSETS-1:0] next;
    int index;
    int nearest;

    while (checked < receiver.records.size()) begin
      record = receiver.records[checked];
      index = checked + skipped;
      if (index >= expected_total)
        fail($sformatf("%s: extra record %0d at %0t: %016h (%s)", scenario, checked,
                       receiver.record_times[checked], record, describe(record)));
      next = matching(record, index);

      // dropped records of a full buffer leave one gap
      if (next == 0 && gap_allowed && gap_at < 0 && checked >= BUFFER_RECORDS) begin
        for (int gap = 1; gap <= 64 && next == 0; gap++) begin
          next = matching(record, index + gap);
          if (next != 0) begin
            skipped += gap;
            gap_at = checked;
          end
        end
      end

      if (next == 0) begin
        nearest = nearest_offset(record, index);
        fail($sformatf("%s: record %0d received at %0t is %016h (%s), expected %016h (%s), nearest of the start offsets still open (%0d)",
                       scenario, checked, receiver.record_times[checked], record, describe(record),
                       expected_record(nearest, index), describe(expected_record(nearest, index)), nearest));
      end
      live = next;
      checked++;
    end
  endtask

  initial begin
    forever begin
      cycles(32);
      if (scenario != "")
        check_records();
    end
  end

  // count -1 waits for every expected record less those dropped so far
  task automatic wait_records(input int count, input realtime limit);
    realtime start;
    int target;

    start = $realtime;
    target = (count < 0) ? expected_total - skipped : count;
    while (receiver.records.size() < target) begin
      if ($realtime - start > limit)
        fail($sformatf("%s: %0d of %0d records received by %0t", scenario, receiver.records.size(), target,
                       $realtime));
      cycles(32);
      check_records();
      target = (count < 0) ? expected_total - skipped : count;
    end
    check_records();
  endtask

  function automatic int live_offset();
    for (int offset = 0; offset < OFFSETS; offset++)
      if (live[offset])
        return offset;
    return -1;
  endfunction

  // all records out, the chip idle, then the end state of the reference model
  task automatic finish_scenario();
    int lines_seen;
    int count;

    wait_records(-1, 200.0e3 + 40.0 * lines * (expected_total / per_offset + 1));
    adc.wait_played();
    wait (events_done);
    wait_status(IDLE | LINE_ACTIVE, IDLE, 200.0e3, {scenario, " idle at the end"});
    cycles(64);
    check_records();
    count = expected_total - skipped;
    if (receiver.records.size() != count)
      fail($sformatf("%s: %0d records received, %0d expected", scenario, receiver.records.size(), count));
    $display("%s: %0d records match, start offset %0d (live set %04h)", scenario, count, live_offset(), live);

    lines_seen = 0;
    for (int i = 0; i < receiver.records.size(); i++)
      if (receiver.records[i][21])
        lines_seen++;
    if (count > 0 && expected_total == per_offset && lines_seen != info[11])
      fail($sformatf("%s: %0d lines started, %0d expected", scenario, lines_seen, info[11]));

    expect_reg(REF_VALID, 32'hFFFF, info[5], {scenario, " REF_VALID at the end"});
    expect_reg(BUFFER_LEVEL, 32'h7FF, 32'h0, {scenario, " BUFFER_LEVEL at the end"});
    expect_reg(STATUS, 32'hF, info[6], {scenario, " STATUS at the end"});
    if (irq !== (info[6][3:0] != 0))
      fail($sformatf("%s: irq %b at %0t with STATUS %h and every interrupt enabled", scenario, irq,
                     $realtime, info[6][3:0]));
    reg_write(STATUS, ~info[6] & 32'hF);
    expect_reg(STATUS, 32'hF, info[6], {scenario, " STATUS after clearing the other bits"});
    reg_write(STATUS, 32'hF);
    expect_reg(STATUS, 32'hF, 32'h0, {scenario, " STATUS after clearing"});
    cycles(4);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b at %0t after STATUS was cleared", scenario, irq, $realtime));
  endtask

  task automatic run_scenario(input string name);
    load_scenario(name);
    reg_write(IRQ_ENABLE, 32'hF);
    start_scenario(0, lines);
    finish_scenario();
  endtask

  // mean spacing of records first..last in clk_core cycles
  function automatic real record_interval(input int first, input int last);
    return (receiver.record_times[last] - receiver.record_times[first]) / (last - first) / core_period;
  endfunction

  task automatic pass();
    if (spi.miso_x_bits != 0)
      fail($sformatf("%0d unknown spi_miso bits sampled", spi.miso_x_bits));
    if (spi.miso_stray_bits != 0)
      fail($sformatf("spi_miso was 1 outside read data %0d times", spi.miso_stray_bits));
    if (receiver.x_bytes != 0)
      fail($sformatf("%0d unknown port bytes transferred", receiver.x_bytes));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    monitor.core_period = core_period;
    scenario = "";
    $display("run %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "workload": run_workload();
      "stress": run_stress();
      "idle": run_idle();
      "long_point": run_long_point();
      "saturation": run_saturation();
      "reference": run_reference();
      "spi_tables": run_spi_tables();
      "bist": run_bist();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "overrun": run_overrun();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

  // 1 Mpt/s at 50 MHz, the point rate and the activity for power
  task automatic run_workload();
    real interval;

    start_chip();
    load_scenario("workload");
    reg_write(IRQ_ENABLE, 32'hF);
    start_scenario(0, lines);
    wait_records(per_offset, 2.0e6);
    interval = record_interval(0, per_offset - 1);
    $display("FIGURE workload_from_ns %0d", $rtoi(receiver.record_times[0]));
    $display("FIGURE workload_to_ns %0d", $rtoi(receiver.record_times[per_offset - 1]));
    $display("FIGURE point_cycles %0d", $rtoi(interval + 0.5));
    $display("mean record interval %0.3f cycles over %0d records", interval, per_offset);
    finish_scenario();
  endtask

  // full read rate
  // adc_clk runs 0.05% faster than one pair per two clk_core cycles, after a short burst that puts
  // a few words in the FIFO, so the read side never waits and the 3,700 samples overfill it by less
  // than two words. No sample is lost, and the records stay exact.
  task automatic run_stress();
    real interval;

    start_chip();
    load_scenario("workload");
    reg_write(IRQ_ENABLE, 32'hF);
    apply_writes(0, write_count - 1);
    adc.burst_first = 0;
    adc.burst_last = 16;
    adc.burst_period = 1.7 * core_period;
    fork
      reg_write(CONTROL, 32'h0);
      begin
        @(spi.last_edge);
        adc.period = 2.0 * core_period * 0.9995;
        adc.play(0, lines);
      end
    join
    wait_records(per_offset, 2.0e6);
    interval = record_interval(0, per_offset - 1);
    $display("mean record interval %0.3f cycles over %0d records, adc_clk %0.3f ns", interval, per_offset,
             adc.period);
    $display("FIGURE sample_cycles %0.2f", interval / info[9]);
    adc.wait_played();
    adc.period = 20.0;
    finish_scenario();
  endtask

  // ADC running, no point in progress: the activity for idle power
  task automatic run_idle();
    realtime from_ns;
    realtime to_ns;
    int rises;
    int valid_rises;
    real port_cycles;

    start_chip();
    load_scenario("idle");
    reg_write(IRQ_ENABLE, 32'hF);
    start_scenario(0, lines);
    from_ns = $realtime;
    rises = monitor.rises;
    valid_rises = port_valid_rises;
    adc.wait_played();
    to_ns = $realtime;
    rises = monitor.rises - rises;
    port_cycles = (to_ns - from_ns) / (2.0 * core_period);
    $display("FIGURE idle_from_ns %0d", $rtoi(from_ns));
    $display("FIGURE idle_to_ns %0d", $rtoi(to_ns));
    $display("idle: %0d port_clk rises in %0.1f ns", rises, to_ns - from_ns);
    if (rises < port_cycles - 2.0 || rises > port_cycles + 2.0)
      fail($sformatf("idle: %0d port_clk rises from %0t to %0t, %0.1f expected", rises, from_ns, to_ns,
                     port_cycles));
    if (port_valid_rises != valid_rises)
      fail($sformatf("idle: port_valid rose %0d times with no point in progress", port_valid_rises - valid_rises));
    expect_reg(STATUS, IDLE | LINE_ACTIVE, IDLE, "idle: STATUS");
    finish_scenario();
  endtask

  task automatic run_long_point();
    start_chip();
    run_scenario("long_point");

    // lengths written inside a line act from the next point or line, even below the count reached
    chip_reset(200.0);
    run_scenario("length_writes");
    expect_reg(LINE_POINTS, 32'hFFFF_FFFF, 32'h0, "length_writes: LINE_POINTS 0 reads back as written");
    expect_reg(POINT_SAMPLES, 32'hFFFF_FFFF, 32'd50, "length_writes: POINT_SAMPLES after a write of 0x2000");
  endtask

  // a saturated high-gain reference stores the low gain only
  task automatic run_saturation();
    bit [31:0] low_valid;

    start_chip();
    receiver.ready_mode = receiver.RANDOM;
    load_scenario("saturation");
    reg_write(IRQ_ENABLE, 32'hF);
    start_scenario(0, lines);
    wait_records(8, 200.0e3);
    low_valid = ((32'h1 << num_tones) - 1) << 8;
    expect_reg(REF_VALID, 32'hFFFF, low_valid, "saturation: REF_VALID after the reference line with adc_hi saturated");
    if (adc.play_next >= sync_rise(3) + info[9])
      fail("saturation: REF_VALID was read after the next reference line had started");
    while (adc.play_next < sync_rise(2) + 40)
      @(posedge adc_clk);
    expect_reg(STATUS, SYNC_IGNORED, SYNC_IGNORED, "saturation: STATUS after point_sync inside a line");
    finish_scenario();

    // points next to an unwrap wrap, where the lower tones' phases decide the range interval
    chip_reset(200.0);
    run_scenario("unwrap_margin");

    // UNWRAP_SHIFT written inside every point, each point unwrapped with the value at its dump
    chip_reset(200.0);
    run_scenario("unwrap_shift_writes");
  endtask

  // stimulus line of the given rising edge of point_sync, counted from 0
  function automatic int sync_rise(input int which);
    int seen;

    seen = 0;
    for (int i = 0; i < lines; i++)
      if (adc.stimulus[i][24] && (i == 0 || !adc.stimulus[i - 1][24])) begin
        if (seen == which)
          return i;
        seen++;
      end
    return lines;
  endfunction

  // samples after which every tone has made whole turns
  function automatic int tone_period();
    bit [31:0] steps;

    steps = 0;
    for (int i = 0; i < write_count; i++)
      if (writes[i][39:32] >= 8'(TONE_FREQ) && writes[i][39:32] < 8'(TONE_FREQ) + 8'(num_tones))
        steps |= writes[i][31:0];
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (steps[bit_index])
        return 1 << (32 - bit_index);
    return 1;
  endfunction

  // reference in one line, an idle of random length, measurement in the next
  task automatic run_reference();
    int second_line;
    int first_records;
    int extra;

    start_chip();
    receiver.ready_mode = receiver.RANDOM;
    load_scenario("reference_across_idle");
    reg_write(IRQ_ENABLE, 32'hF);
    second_line = sync_rise(1);
    first_records = 0;
    for (int i = 0; i < per_offset; i++)
      if (expected[i][19:16] == 0)
        first_records++;
    extra = tone_period() * $urandom_range(3000 / tone_period());
    $display("reference: idle of %0d samples before the second line",
             second_line - sync_rise(0) - info[10] * info[9] + extra);
    start_scenario(0, second_line);

    // last record of the line drains into idle
    while (adc.play_next < sync_rise(0) + info[10] * info[9] + 200)
      @(posedge adc_clk);
    check_records();
    if (adc.play_next + 300 > second_line)
      fail("reference: the idle is too short for the bench's reads");
    if (receiver.records.size() != first_records)
      fail($sformatf("reference: %0d records out at %0t in the idle after the first line, %0d expected",
                     receiver.records.size(), $realtime, first_records));
    expect_reg(STATUS, IDLE | LINE_ACTIVE | LINE_DONE, IDLE | LINE_DONE, "reference: STATUS in the idle");
    expect_reg(REF_VALID, 32'hFFFF, info[5], "reference: REF_VALID in the idle");
    adc.wait_played();
    repeat (extra)
      @(posedge adc_clk);
    adc.play(second_line, lines - second_line);
    finish_scenario();

    chip_reset(200.0);
    run_scenario("ref_flag_fall");
  endtask

  // register map, table access through SPI, and the top grid intervals of the range walk
  task automatic run_spi_tables();
    bit [31:0] data;
    bit [31:0] pattern [5];
    realtime deselect_hold;
    realtime period;
    realtime burst_period;
    int ready_percent;

    start_chip();

    // reset values
    expect_reg(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after reset");
    expect_reg(LINE_POINTS, 32'hFFFF_FFFF, 32'd1000, "LINE_POINTS after reset");
    expect_reg(POINT_SAMPLES, 32'hFFFF_FFFF, 32'd50, "POINT_SAMPLES after reset");
    expect_reg(POINT_RECIP, 32'hFFFF_FFFF, 32'h0063_8A7A, "POINT_RECIP after reset");
    expect_reg(TEMPERATURE, 32'hFFFF_FFFF, 32'h0, "TEMPERATURE after reset");
    expect_reg(UNWRAP_SHIFT, 32'hFFFF_FFFF, 32'h0, "UNWRAP_SHIFT after reset");
    for (int k = 0; k < num_tones; k++)
      expect_reg(TONE_FREQ + 7'(k), 32'hFFFF_FFFF, 32'h0, "TONE_FREQ after reset");
    expect_reg(STATUS, 32'h30F, IDLE, "STATUS after reset");
    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset");
    expect_reg(BUFFER_LEVEL, 32'hFFFF_FFFF, 32'h0, "BUFFER_LEVEL after reset");
    expect_reg(REF_VALID, 32'hFFFF_FFFF, 32'h0, "REF_VALID after reset");
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after reset");
    expect_reg(TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR after reset");
    expect_reg(TABLE_DATA, 32'hFFFF_FFFF, 32'h0, "TABLE_DATA after reset");

    // every bit of the scratch register both ways
    pattern = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h8000_0001};
    foreach (pattern[i]) begin
      reg_write(SCRATCH, pattern[i]);
      expect_reg(SCRATCH, 32'hFFFF_FFFF, pattern[i], "SCRATCH");
    end

    // register widths and the POINT_SAMPLES clamp
    reg_write(LINE_POINTS, 32'hFFFF_FFFF);
    expect_reg(LINE_POINTS, 32'hFFFF_FFFF, 32'h0000_FFFF, "LINE_POINTS width");
    reg_write(POINT_RECIP, 32'hFFFF_FFFF);
    expect_reg(POINT_RECIP, 32'hFFFF_FFFF, 32'h00FF_FFFF, "POINT_RECIP width");
    reg_write(TEMPERATURE, 32'hFFFF_FFFF);
    expect_reg(TEMPERATURE, 32'hFFFF_FFFF, 32'h0000_0FFF, "TEMPERATURE width");
    reg_write(UNWRAP_SHIFT, 32'hFFFF_FFFF);
    expect_reg(UNWRAP_SHIFT, 32'hFFFF_FFFF, (32'h1 << (4 * (num_tones - 1))) - 1, "UNWRAP_SHIFT width");
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE width");
    reg_write(TONE_FREQ + 7'(num_tones - 1), 32'hFFFF_FFFF);
    expect_reg(TONE_FREQ + 7'(num_tones - 1), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "TONE_FREQ width");
    reg_write(POINT_SAMPLES, 32'd10);
    expect_reg(POINT_SAMPLES, 32'hFFFF_FFFF, 32'd50, "POINT_SAMPLES clamp at 10");
    reg_write(POINT_SAMPLES, 32'd4097);
    expect_reg(POINT_SAMPLES, 32'hFFFF_FFFF, 32'd4096, "POINT_SAMPLES clamp at 4097");
    reg_write(POINT_SAMPLES, 32'h0000_2033);
    expect_reg(POINT_SAMPLES, 32'hFFFF_FFFF, 32'd51, "POINT_SAMPLES from bits 12:0");
    reg_write(POINT_SAMPLES, 32'd4096);
    expect_reg(POINT_SAMPLES, 32'hFFFF_FFFF, 32'd4096, "POINT_SAMPLES 4096");

    // read-only and unused addresses ignore writes
    reg_write(ID, 32'h0);
    check_id();
    reg_write(BUFFER_LEVEL, 32'hFFFF_FFFF);
    expect_reg(BUFFER_LEVEL, 32'hFFFF_FFFF, 32'h0, "BUFFER_LEVEL after a write");
    reg_write(REF_VALID, 32'hFFFF_FFFF);
    expect_reg(REF_VALID, 32'hFFFF_FFFF, 32'h0, "REF_VALID after a write");
    reg_write(7'h07, 32'hFFFF_FFFF);
    expect_reg(7'h07, 32'hFFFF_FFFF, 32'h0, "unused address 0x07");
    reg_write(TONE_FREQ + 7'(num_tones), 32'hFFFF_FFFF);
    expect_reg(TONE_FREQ + 7'(num_tones), 32'hFFFF_FFFF, 32'h0, "address after the last TONE_FREQ");
    reg_write(7'h1A, 32'hFFFF_FFFF);
    expect_reg(7'h1A, 32'hFFFF_FFFF, 32'h0, "unused address 0x1A");
    reg_write(7'h7F, 32'hFFFF_FFFF);
    expect_reg(7'h7F, 32'hFFFF_FFFF, 32'h0, "unused address 0x7F");
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h8000_0001, "SCRATCH after writes elsewhere");

    // a frame short of 48 edges writes nothing, edges after the 48th are ignored
    spi.frame(1'b1, SCRATCH, 32'h1234_5678, 47, data);
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h8000_0001, "SCRATCH after a 47-edge frame");
    spi.frame(1'b1, SCRATCH, 32'h1234_5678, 52, data);
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h1234_5678, "SCRATCH after a 52-edge frame");
    spi.frame(1'b0, SCRATCH, 32'h0, 56, data);
    if (data !== 32'h1234_5678)
      fail($sformatf("SCRATCH read 0x%08h in a 56-edge frame at %0t", data, $realtime));

    // table entries through TABLE_ADDR and TABLE_DATA while idle, with the entry wrapping at 511
    table_write(2 * num_tones - 1, 510, 16'hBEEF);
    reg_write(TABLE_DATA, 32'h0000_1357);
    reg_write(TABLE_DATA, 32'hFFFF_8001);
    table_write(0, 0, 16'h0F0F);
    table_write(num_tones, 37, 16'hF0F0);
    table_write(1, 511, 16'h7FFF);
    table_expect(2 * num_tones - 1, 510, 16'hBEEF);
    table_expect(2 * num_tones - 1, 511, 16'h1357);
    table_expect(2 * num_tones - 1, 0, 16'h8001);
    table_expect(0, 0, 16'h0F0F);
    table_expect(num_tones, 37, 16'hF0F0);
    table_expect(1, 511, 16'h7FFF);
    expect_reg(TABLE_ADDR, 32'hFFFF_FFFF, 32'(1 << 9 | 511), "TABLE_ADDR read back");
    table_write(0, 5, 16'hC3C3);
    table_write(2 * num_tones, 5, 16'h5555);
    table_expect(2 * num_tones, 5, 16'h0000);
    table_expect(0, 5, 16'hC3C3);

    // the last amplitude and temperature intervals of the grid, with writes to a table entry while the
    // engine reads the tables of a point that uses it, every frame at the minimum spi_cs_n times while
    // records leave the port
    chip_reset(200.0);
    load_scenario("range_walk_top");
    reg_write(IRQ_ENABLE, 32'hF);
    receiver.ready_mode = receiver.RANDOM;
    ready_percent = receiver.ready_percent;
    receiver.ready_percent = 1;
    deselect_hold = spi.deselect_hold;
    spi.deselect_hold = 25.0;
    period = adc.period;
    burst_period = adc.burst_period;
    start_scenario(0, lines);
    fork
      check_event_frames();
    join_none
    lock_adc(info[12]);
    finish_scenario();
    adc.period = period;
    adc.burst_period = burst_period;
    spi.deselect_hold = deselect_hold;
    receiver.ready_percent = ready_percent;
    expect_event_tables();

    chip_reset(200.0);
    run_scenario("range_walk_interval");
  endtask

  // every frame of the scenario's writes starts and ends at the specification's minimum spi_cs_n
  // times, in a line and with a record byte on the port
  task automatic check_event_frames();
    realtime selected;
    int frames;

    frames = 0;
    while (frames < event_count) begin
      @(negedge spi_cs_n);
      selected = $realtime;
      @(posedge spi_sclk);
      if ($realtime - selected > 25.001 || $realtime - selected < 24.999)
        fail($sformatf("%s: first spi_sclk edge %0.3f ns after spi_cs_n fell", scenario, $realtime - selected));
      if (port_valid !== 1'b1 || !adc.playing())
        fail($sformatf("%s: frame %0d started at %0t with port_valid %b and ADC line %0d, not in mid-traffic",
                       scenario, frames, selected, port_valid, adc.play_next));
      @(posedge spi_cs_n);
      if ($realtime - spi.last_edge_time > 25.001 || $realtime - spi.last_edge_time < 24.999)
        fail($sformatf("%s: spi_cs_n rose %0.3f ns after the last spi_sclk edge", scenario,
                       $realtime - spi.last_edge_time));
      frames++;
    end
    $display("%s: %0d frames with spi_cs_n 25 ns before the first and after the last edge, records leaving",
             scenario, frames);
  endtask

  // the last value that the scenario's writes left in each table entry
  task automatic expect_event_tables();
    bit [12:0] address;
    bit [15:0] written [bit [12:0]];

    address = 0;
    for (int i = 0; i < event_count; i++) begin
      if (events[i][38:32] == TABLE_ADDR)
        address = events[i][12:0];
      if (events[i][38:32] == TABLE_DATA) begin
        written[address] = events[i][15:0];
        address[8:0] = address[8:0] + 9'd1;
      end
    end
    foreach (written[entry])
      table_expect(int'(entry[12:9]), int'(entry[8:0]), written[entry]);
  endtask

  task automatic table_write(input int table_index, input int entry, input bit [15:0] value);
    reg_write(TABLE_ADDR, 32'(table_index << 9 | entry));
    reg_write(TABLE_DATA, {16'h0, value});
  endtask

  task automatic table_expect(input int table_index, input int entry, input bit [15:0] value);
    bit [31:0] data;

    reg_write(TABLE_ADDR, 32'(table_index << 9 | entry));
    reg_read(TABLE_DATA, data);
    for (int attempt = 0; attempt < 3 && data[31] !== 1'b1; attempt++)
      reg_read(TABLE_DATA, data);
    if (data[31] !== 1'b1 || data[15:0] !== value)
      fail($sformatf("table %0d entry %0d read 0x%08h at %0t, expected 0x%04h with RDATA_VALID", table_index,
                     entry, data, $realtime, value));
  endtask

  // memory BIST started while idle, then a scenario on the tested memories
  task automatic run_bist();
    bit [31:0] data;
    bit [31:0] srams;
    realtime start;

    start_chip();
    sram_checks::enable_armed = 1'b1;
    srams = ((32'h1 << (2 * num_tones + 2)) - 1) << 16;
    expect_reg(BIST, 32'h7 | srams, 32'h0, "BIST before a run");
    reg_write(BIST, 32'h1);
    data_path_reset = 1'b1;
    start = spi.last_edge_time;
    reg_read(BIST, data);
    if (data[0] !== 1'b1)
      fail($sformatf("BIST read 0x%08h at %0t just after the start, BUSY expected", data, $realtime));
    reg_write(BIST, 32'h1);
    reg_write(TABLE_ADDR, 32'(1 << 9 | 77));
    reg_write(TABLE_DATA, 32'h0000_4321);
    reg_read(TABLE_DATA, data);
    if (data[31] !== 1'b0)
      fail($sformatf("TABLE_DATA read 0x%08h at %0t while BIST runs, RDATA_VALID 0 expected", data, $realtime));
    expect_reg(TABLE_ADDR, 32'hFFFF_FE00, 32'(1 << 9), "TABLE_ADDR written while BIST runs");
    reg_read(BIST, data);
    if (data[0] !== 1'b1)
      fail($sformatf("BIST read 0x%08h at %0t, ended before the table accesses had been checked", data, $realtime));

    // each SRAM port takes one access per cycle, so ten operations on each of 512 words keep BIST
    // busy for at least 5,120 cycles after the write, and the whole run takes about 5,134. The
    // second read is the first that the frame timing allows after the first.
    read_at(BIST, start + 5110.0 * core_period, data);
    if (data[0] !== 1'b1)
      fail($sformatf("BIST read 0x%08h with the request 5110 cycles after the start at %0t, too soon to end after ten operations on each of 512 words",
                     data, start));
    read_at(BIST, start + 5450.0 * core_period, data);
    if (data[1:0] !== 2'b10)
      fail($sformatf("BIST read 0x%08h with the request 5450 cycles after the start at %0t, DONE expected", data,
                     start));
    data_path_reset = 1'b0;
    $display("bist: BIST 0x%08h busy at 5110 cycles after the start, done at 5450", data);
    if (data[2:0] !== 3'b110 || (data & srams) !== 0)
      fail($sformatf("BIST read 0x%08h at %0t, expected DONE and PASS with no SRAM failing", data, $realtime));
    bist_faults();
    run_scenario("ref_flag_fall");
  endtask

  int irq_rises = 0;

  always @(posedge irq)
    irq_rises++;

  // one BIST run through SPI, from the start to the first read that finds BUSY low
  task automatic bist_expect(input bit [31:0] expected, input string what);
    bit [31:0] data;
    realtime start;
    int rises;
    int changes;
    int srams;

    srams = 2 * num_tones + 2;
    rises = irq_rises;
    changes = sram_checks::enable_changes;
    reg_write(BIST, 32'h1);
    data_path_reset = 1'b1;
    start = spi.last_edge_time;
    expect_reg(BIST, 32'hFFFF_FFFF, 32'h1, {what, ": BIST just after the start, BUSY alone"});
    expect_reg(STATUS, 32'hFFFF_FFFF, IDLE, {what, ": STATUS while BIST runs"});
    reg_read(BIST, data);
    while (data[0] === 1'b1) begin
      if ($realtime - start > 6000.0 * core_period)
        fail($sformatf("%s: BIST read 0x%08h at %0t, still busy 6000 cycles after the start", what, data,
                       $realtime));
      cycles(600);
      reg_read(BIST, data);
    end
    data_path_reset = 1'b0;
    $display("%s: BIST 0x%08h read %0.0f cycles after the start", what, data, (spi.last_edge_time - start) / core_period);
    if (data !== expected)
      fail($sformatf("%s: BIST read 0x%08h at %0t, expected 0x%08h", what, data, $realtime, expected));
    expect_reg(BIST, 32'hFFFF_FFFF, expected, {what, ": BIST read again"});
    expect_reg(STATUS, 32'hFFFF_FFFF, IDLE, {what, ": STATUS after BIST"});
    if (irq_rises != rises || irq !== 1'b0)
      fail($sformatf("%s: irq rose %0d times during BIST and is %b at %0t, with every interrupt enabled and STATUS clear",
                     what, irq_rises - rises, irq, $realtime));
    if (sram_checks::enable_changes - changes != 2 * srams || sram_checks::enable_errors != 0)
      fail($sformatf("%s: A_BIST_EN seen to change %0d times at the SRAMs, twice at each of %0d expected, %0d times next to an access",
                     what, sram_checks::enable_changes - changes, srams, sram_checks::enable_errors));
  endtask

  // a stuck cell in one table and one buffer bank must set exactly their FAIL bits and clear PASS,
  // leave STATUS and irq alone, and a start after the cells are freed must clear the FAIL bits
  task automatic bist_faults();
    int table_index;
    int bank;
    bit [31:0] failing;

    table_index = 4;
    bank = 1;
    failing = 32'(1 << (16 + table_index)) | 32'(1 << (16 + 2 * num_tones + bank));
    reg_write(IRQ_ENABLE, 32'hF);
    sram_checks::fault_name[0] = $sformatf("g_table_sram[%0d]", table_index);
    sram_checks::fault_word[0] = 300;
    sram_checks::fault_bit[0] = 9;
    sram_checks::fault_value[0] = 1'b1;
    sram_checks::fault_name[1] = $sformatf("g_buffer_sram[%0d]", bank);
    sram_checks::fault_word[1] = 77;
    sram_checks::fault_bit[1] = 45;
    sram_checks::fault_value[1] = 1'b0;
    sram_checks::fault_macros = 0;
    sram_checks::fault_version++;
    bist_expect(32'h2 | failing, "bist stuck cells");
    if (sram_checks::fault_macros != 2)
      fail($sformatf("stuck cells placed in %0d SRAMs, 2 expected", sram_checks::fault_macros));

    sram_checks::fault_name[0] = "";
    sram_checks::fault_name[1] = "";
    sram_checks::fault_macros = 0;
    sram_checks::fault_version++;
    bist_expect(32'h6, "bist after the stuck cells");
    if (sram_checks::fault_macros != 0)
      fail($sformatf("stuck cells left in %0d SRAMs", sram_checks::fault_macros));
  endtask

  // port_ready low until the buffer is full and a record is dropped, then drain
  task automatic run_backpressure();
    int passes;
    int period;
    int pad;
    bit [31:0] data;

    start_chip();
    load_scenario("workload");
    reg_write(IRQ_ENABLE, BUFFER_OVERFLOW);
    receiver.ready_mode = receiver.HOLD;
    period = tone_period();
    pad = (lines + period - 1) / period * period - lines;
    passes = (BUFFER_RECORDS + 100) / per_offset + 1;
    repeat_lines = info[11];
    expected_total = passes * per_offset;
    gap_allowed = 1'b1;

    fork
      begin
        apply_writes(0, write_count - 1);
        fork
          reg_write(CONTROL, 32'h0);
          begin
            @(spi.last_edge);
            adc.play(0, lines);
          end
        join
        for (int pass_index = 1; pass_index < passes; pass_index++) begin
          adc.wait_played();
          repeat (pad)
            @(posedge adc_clk);
          adc.play(0, lines);
        end
        adc.wait_played();
      end
      begin
        wait (adc.played > 0);
        data = 0;
        while (int'(data[10:0]) < BUFFER_RECORDS) begin
          #(5.0e3);
          reg_read(BUFFER_LEVEL, data);
          if (int'(data[10:0]) > BUFFER_RECORDS)
            fail($sformatf("BUFFER_LEVEL %0d at %0t", data[10:0], $realtime));
        end
        $display("backpressure: buffer full at %0t", $realtime);
        wait_status(BUFFER_OVERFLOW, BUFFER_OVERFLOW, 100.0e3, "backpressure: overflow");
        expect_reg(BUFFER_LEVEL, 32'hFFFF_FFFF, BUFFER_RECORDS, "backpressure: BUFFER_LEVEL after the overflow");
        cycles(4);
        if (irq !== 1'b1)
          fail($sformatf("backpressure: irq %b at %0t with BUFFER_OVERFLOW", irq, $realtime));
        if (receiver.records.size() != 0)
          fail("backpressure: records received with port_ready low");
        receiver.ready_mode = receiver.ALWAYS;
      end
    join

    info[6] = info[6] | BUFFER_OVERFLOW;
    reg_write(IRQ_ENABLE, 32'hF);
    finish_scenario();
    if (gap_at < BUFFER_RECORDS)
      fail($sformatf("backpressure: no records dropped after the buffer filled (gap at %0d)", gap_at));
    $display("backpressure: %0d records dropped after record %0d, point_index %0d then %0d", skipped, gap_at,
             receiver.records[gap_at - 1][15:0], receiver.records[gap_at][15:0]);
    if (receiver.records[gap_at][15:0] == receiver.records[gap_at - 1][15:0] + 1)
      fail("backpressure: no point_index gap at the dropped records");
  endtask

  // chip reset and data-path reset, each alone in mid-traffic, with an access right after each
  task automatic run_resets();
    start_chip();

    // chip reset in the middle of a record
    load_scenario("ref_flag_fall");
    start_scenario(0, lines);
    wait_records(4, 200.0e3);
    @(posedge port_valid);
    #(14.0 + $urandom_range(100000) / 1000.0);
    $display("resets: chip reset at %0t, %0d bytes into a record", $realtime, receiver.byte_count);
    chip_reset(300.0);
    reg_write(SCRATCH, 32'hC001_D00D);
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'hC001_D00D, "SCRATCH written in the first frame after chip reset");
    expect_reg(LINE_POINTS, 32'hFFFF_FFFF, 32'd1000, "LINE_POINTS after chip reset in mid-traffic");
    expect_reg(REF_VALID, 32'hFFFF_FFFF, 32'h0, "REF_VALID after chip reset in mid-traffic");
    expect_reg(BUFFER_LEVEL, 32'hFFFF_FFFF, 32'h0, "BUFFER_LEVEL after chip reset in mid-traffic");
    check_id();
    scenario = "";
    receiver.clear();

    // a frame under way when the chip reset ends is ignored
    launch_check = 1'b0;
    rst_n = 1'b0;
    #(100.0);
    fork
      reg_write(SCRATCH, 32'hBAD0_BAD0);
      begin
        #(spi.select_setup + 10.5 * 2.0 * spi.half_period);
        rst_n = 1'b1;
      end
    join
    launch_check = 1'b1;
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after a frame across the end of chip reset");
    reg_write(SCRATCH, 32'h0BAD_F00D);
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h0BAD_F00D, "SCRATCH in the frame after the ignored one");

    // data-path reset in the middle of a record, then the scenario again from its end
    load_scenario("ref_flag_fall");
    reg_write(IRQ_ENABLE, 32'hF);
    start_scenario(0, lines);
    wait_records(4, 200.0e3);

    // the write acts at its last spi_sclk edge, placed just after the start of a record
    @(posedge port_valid);
    #(3.0 * info[9] * adc.period - spi.select_setup - 47.0 * 2.0 * spi.half_period + 10.0 +
      $urandom_range(40000) / 1000.0);
    set_data_path_reset(1'b1);
    $display("resets: data-path reset cut a record after %0d bytes", receiver.byte_count);
    receiver.flush();
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h0BAD_F00D, "SCRATCH in data-path reset");
    expect_reg(LINE_POINTS, 32'hFFFF_FFFF, info[10], "LINE_POINTS in data-path reset");
    expect_reg(REF_VALID, 32'hFFFF_FFFF, 32'h0, "REF_VALID in data-path reset");
    expect_reg(BUFFER_LEVEL, 32'hFFFF_FFFF, 32'h0, "BUFFER_LEVEL in data-path reset");
    expect_reg(STATUS, LINE_ACTIVE, 32'h0, "STATUS in data-path reset");
    adc.wait_played();
    cycles(100);
    receiver.clear();
    reg_write(STATUS, 32'hF);
    live = '1;
    checked = 0;
    fork
      begin
        data_path_reset = 1'b0;
        reg_write(CONTROL, 32'h0);
      end
      begin
        @(spi.last_edge);
        adc.play(0, lines);
      end
    join
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h0BAD_F00D, "SCRATCH in the first frame after data-path reset");
    finish_scenario();

    check_test_mode();
  endtask

  // test mode bypasses the reset synchronizers, so the core leaves reset as rst_n rises and
  // port_clk rises at the next falling clk_core edge, not after the synchronizers' two edges
  task automatic check_test_mode();
    realtime released;
    realtime delay;
    int rises;

    scenario = "";
    launch_check = 1'b0;
    rst_n = 1'b0;
    #(100.0);
    test_mode = 1'b1;
    #(100.0);
    if (port_clk !== 1'b0 || port_valid !== 1'b0)
      fail($sformatf("test mode: port_clk %b port_valid %b at %0t with rst_n low", port_clk, port_valid,
                     $realtime));
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_n = 1'b1;
    released = $realtime;
    @(posedge port_clk);
    delay = $realtime - released;
    if (delay > core_period)
      fail($sformatf("test mode: port_clk rose %0.3f ns after rst_n, later than the first falling clk_core edge",
                     delay));
    rises = monitor.rises;
    cycles(32);
    rises = monitor.rises - rises;
    if (rises < 15 || rises > 17)
      fail($sformatf("test mode: %0d port_clk rises in 32 clk_core cycles", rises));
    if (port_valid !== 1'b0)
      fail($sformatf("test mode: port_valid %b at %0t with no record", port_valid, $realtime));
    $display("test mode: port_clk rose %0.3f ns after rst_n, %0d rises in 32 cycles", delay, rises);

    rst_n = 1'b0;
    #(100.0);
    test_mode = 1'b0;
    chip_reset(200.0);
    check_id();
    reg_write(SCRATCH, 32'h5EED_0001);
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h5EED_0001, "SCRATCH after leaving test mode");
  endtask

  // the data-path reset acts at a launch edge, so the launch check stays on
  task automatic set_data_path_reset(input bit value);
    if (value) begin
      reg_write(CONTROL, 32'h1);
      data_path_reset = 1'b1;
    end else begin
      data_path_reset = 1'b0;
      reg_write(CONTROL, 32'h0);
    end
  endtask

  // a FIFO overrun inside a point clears every VALID bit and poisons the point, then single lost
  // pairs at set distances after a reference point, before its dump, inside its poisoning window,
  // on the window's last cycle and after it
  task automatic run_overrun();
    realtime period;
    realtime burst_period;
    realtime valid_from;

    start_chip();
    period = adc.period;
    burst_period = adc.burst_period;
    valid_from = adc.valid_from;
    adc.valid_from = 1.0;
    receiver.ready_mode = receiver.RANDOM;
    load_scenario("overrun");
    reg_write(IRQ_ENABLE, 32'hF);
    start_scenario(0, lines);
    lock_adc(info[12]);
    while (adc.play_next < info[8] + 2 * info[9] / 3)
      @(posedge adc_clk);
    expect_reg(REF_VALID, 32'hFFFF, 32'h0, "overrun: REF_VALID after the overrun");
    expect_reg(STATUS, FIFO_OVERRUN, FIFO_OVERRUN, "overrun: STATUS after the overrun");
    if (irq !== 1'b1)
      fail($sformatf("overrun: irq %b at %0t with FIFO_OVERRUN", irq, $realtime));
    finish_scenario();
    adc.period = period;

    chip_reset(200.0);
    load_scenario("overrun_window");
    reg_write(IRQ_ENABLE, 32'hF);
    start_scenario(0, lines);
    lock_adc(info[12]);
    finish_scenario();
    adc.period = period;
    adc.burst_period = burst_period;
    adc.valid_from = valid_from;
  endtask

  // From the given ADC line on, adc_clk runs at two clk_core periods, its edges a quarter period
  // after clk_core edges, and a fast line comes half a clk_core period after the line before.
  // A pause before that line empties the FIFO, so that the model knows when every later pair is
  // read and which pairs the fast lines lose.
  task automatic lock_adc(input int line);
    realtime core_edge;
    realtime cycle;
    realtime next_edge;
    realtime pause;

    @(posedge clk_core);
    core_edge = $realtime;
    @(posedge clk_core);
    cycle = $realtime - core_edge;
    core_edge = $realtime;
    if (adc.play_next >= line - 1)
      fail($sformatf("%s: ADC line %0d passed before adc_clk could be locked", scenario, line));

    // at the edge that captures line - 2 the cycle to the next edge is already set
    while (adc.play_next != line - 1)
      @(posedge adc_clk);
    next_edge = adc.last_edge + adc.period;
    pause = core_edge + cycle / 4.0 - next_edge - 60.0;
    pause = 60.0 + pause - cycle * $floor(pause / cycle);
    adc.period = pause;
    @(posedge adc_clk);
    adc.period = 2.0 * cycle;
    adc.burst_period = cycle / 2.0;
    $display("%s: adc_clk locked at %0.3f ns from ADC line %0d after a pause of %0.3f ns", scenario, adc.period,
             line, pause);
  endtask

endmodule
