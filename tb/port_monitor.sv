`timescale 1ns/1ps

module port_monitor (
  input logic       clk_core,
  input logic       rst_n,
  input logic       port_clk,
  input logic [7:0] port_data,
  input logic       port_valid,
  input logic       spi_miso,
  input logic       irq,
  input logic       test_mode,
  input logic       data_path_reset,
  input logic       launch_check
);

  realtime core_period = 8.333;
  realtime margin = 2.0;
  realtime output_delay = 7.5;

  realtime last_rise = -1.0;
  realtime last_change = -1.0;
  realtime reset_release = -1.0;
  bit reset_applied = 1'b0;
  int changes = 0;
  int rises = 0;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // times of the last two clk_core rising edges
  realtime core_rises [2] = '{-1.0, -1.0};
  bit first_rise_due = 1'b0;

  always @(posedge clk_core) begin
    core_rises[0] = core_rises[1];
    core_rises[1] = $realtime;
  end

  always @(negedge rst_n)
    first_rise_due = 1'b1;

  always @(posedge rst_n)
    reset_release = $realtime;

  // port_clk is held low until the core domain leaves reset, two clk_core edges after rst_n rises,
  // or at once in test mode
  always @(posedge port_clk) begin
    last_rise = $realtime;
    rises++;
    if (first_rise_due && rst_n !== 1'b1)
      fail($sformatf("port_clk rose at %0t with rst_n low", $realtime));
    if (first_rise_due && test_mode === 1'b1)
      first_rise_due = 1'b0;
    if (first_rise_due) begin
      first_rise_due = 1'b0;
      if (core_rises[0] < reset_release)
        fail($sformatf("port_clk rose at %0t, before the second clk_core rising edge after rst_n rose at %0t",
                       $realtime, reset_release));
    end
  end

  // port registers move only in the clk_core cycle that follows a port_clk rise, inside the receiver's window
  always @(port_data or port_valid) begin
    realtime now;
    realtime after_rise;

    now = $realtime;
    if (launch_check && rst_n === 1'b1 && last_rise >= 0.0 && last_rise > reset_release && now != last_change) begin
      after_rise = now - last_rise;
      if (after_rise < margin || after_rise > 2.0 * core_period - output_delay)
        fail($sformatf("port_data/port_valid changed at %0t, %0.3f ns after the port_clk rise at %0t",
                       $realtime, after_rise, last_rise));
      else if (last_change > last_rise)
        fail($sformatf("port_data/port_valid changed twice in one port_clk period, at %0t and %0t",
                       last_change, now));
      changes++;
    end
    last_change = now;
  end

  // port_valid stays low while the data path is in reset
  always @(negedge rst_n) begin
    #0.1;
    reset_applied = 1'b1;
    if (port_valid !== 1'b0)
      fail($sformatf("port_valid is %b at %0t with rst_n low", port_valid, $realtime));
  end

  always @(posedge clk_core) begin
    if (reset_applied && rst_n !== 1'b1 && port_valid !== 1'b0)
      fail($sformatf("port_valid is %b at %0t with rst_n low", port_valid, $realtime));
    if (data_path_reset && port_valid !== 1'b0)
      fail($sformatf("port_valid is %b at %0t with DP_RESET set", port_valid, $realtime));
  end

  // control outputs known once reset has acted
  always @(negedge clk_core) begin
    if (reset_applied) begin
      if ($isunknown({port_valid, port_clk, spi_miso, irq}))
        fail($sformatf("unknown control output at %0t: port_valid %b port_clk %b spi_miso %b irq %b",
                       $realtime, port_valid, port_clk, spi_miso, irq));
      if (port_valid === 1'b1 && $isunknown(port_data))
        fail($sformatf("port_data %h unknown with port_valid high at %0t", port_data, $realtime));
    end
  end

endmodule
