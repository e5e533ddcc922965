`timescale 1ns/1ps

package sram_checks;

  // a stuck cell sits in the macro whose instance name contains fault_name; an empty name places none
  localparam int FAULTS = 2;
  string fault_name [FAULTS] = '{"", ""};
  int fault_word [FAULTS] = '{0, 0};
  int fault_bit [FAULTS] = '{0, 0};
  bit fault_value [FAULTS] = '{1'b0, 1'b0};
  int fault_version = 0;
  int fault_macros = 0;

  // the rule on A_BIST_EN is judged once a bench arms it after the chip reset
  bit enable_armed = 1'b0;
  int enable_changes = 0;
  int enable_errors = 0;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0)
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

module sram_macro_model #(
  parameter int WIDTH = 16
) (
  input  wire             A_CLK,
  input  wire             A_MEN,
  input  wire             A_WEN,
  input  wire             A_REN,
  input  wire [8:0]       A_ADDR,
  input  wire [WIDTH-1:0] A_DIN,
  input  wire             A_DLY,
  output wire [WIDTH-1:0] A_DOUT,
  input  wire [WIDTH-1:0] A_BM,
  input  wire             A_BIST_CLK,
  input  wire             A_BIST_EN,
  input  wire             A_BIST_MEN,
  input  wire             A_BIST_WEN,
  input  wire             A_BIST_REN,
  input  wire [8:0]       A_BIST_ADDR,
  input  wire [WIDTH-1:0] A_BIST_DIN,
  input  wire [WIDTH-1:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(WIDTH),
    .P_ADDR_WIDTH(9)
  ) u_array (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  string path;

  initial path = $sformatf("%m");

  // the datasheet allows no read or write at the clock edge before and the edge after A_BIST_EN
  // changes. Pins are sampled at falling edges of the BIST clock, where they hold what the next
  // rising edge takes, so the clock must run for a cycle after each change. A sample taken before
  // the bench armed the check is not compared, because the clock may have run on random state
  // before the chip reset and then stopped.
  logic enable_before = 1'b0;
  logic access_before = 1'b0;
  logic sampled_armed = 1'b0;

  always @(negedge A_BIST_CLK) begin
    if (sram_checks::enable_armed && sampled_armed && A_BIST_EN !== enable_before) begin
      sram_checks::enable_changes++;
      if (access_before !== 1'b0 || A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0) begin
        sram_checks::enable_errors++;
        $display("BENCH FAIL %s: A_BIST_EN went to %b at %0t with an access at the edge %s the change", path,
                 A_BIST_EN, $realtime, access_before !== 1'b0 ? "before" : "after");
        $error("A_BIST_EN changed next to an access");
      end
    end
    enable_before = A_BIST_EN;
    access_before = A_MEN | A_BIST_MEN;
    sampled_armed = sram_checks::enable_armed;
  end

  // stuck cell, set again at every falling edge so that every read sees the stuck value
  int version = -1;
  int fault = -1;

  task automatic stick();
    if (version != sram_checks::fault_version) begin
      version = sram_checks::fault_version;
      fault = -1;
      for (int i = 0; i < sram_checks::FAULTS; i++)
        if (sram_checks::contains(path, sram_checks::fault_name[i]))
          fault = i;
      if (fault >= 0) begin
        sram_checks::fault_macros++;
        $display("%s: word %0d bit %0d stuck at %b", path, sram_checks::fault_word[fault],
                 sram_checks::fault_bit[fault], sram_checks::fault_value[fault]);
      end
    end
    if (fault >= 0)
      u_array.memory[sram_checks::fault_word[fault]][sram_checks::fault_bit[fault]] = sram_checks::fault_value[fault];
  endtask

  always @(negedge A_CLK)
    stick();

  always @(negedge A_BIST_CLK)
    stick();

endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  sram_macro_model #(
    .WIDTH(16)
  ) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_macro_model #(
    .WIDTH(64)
  ) u_model (.*);

endmodule
