module cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [21:0] x_start,
  input  logic signed [21:0] y_start,
  input  logic               rotated,
  input  logic [4:0]         shift_in,
  input  logic [2:0]         tone_in,
  input  logic               slot_in,
  output logic               ready,
  output logic               result_valid,
  output logic [15:0]        phase,
  output logic [21:0]        magnitude,
  output logic [4:0]         shift,
  output logic [2:0]         tone,
  output logic               slot,
  output logic               busy
);

  localparam int Iterations = 18;

  logic signed [21:0] x;
  logic signed [21:0] y;
  logic [19:0]        z;
  logic signed [21:0] x_next;
  logic signed [21:0] y_next;
  logic [19:0]        z_next;
  logic [15:0]        phase_next;
  logic [4:0]         iteration;
  logic               active;
  logic               last;
  logic [4:0]         work_shift;
  logic [2:0]         work_tone;
  logic               work_slot;

  // round(atan(2^-i) / (2*pi) * 2^20), one turn is 2^20
  function automatic logic [19:0] atan_step(input logic [4:0] index);
    case (index)
      5'd0:    atan_step = 20'd131072;
      5'd1:    atan_step = 20'd77376;
      5'd2:    atan_step = 20'd40884;
      5'd3:    atan_step = 20'd20753;
      5'd4:    atan_step = 20'd10417;
      5'd5:    atan_step = 20'd5213;
      5'd6:    atan_step = 20'd2607;
      5'd7:    atan_step = 20'd1304;
      5'd8:    atan_step = 20'd652;
      5'd9:    atan_step = 20'd326;
      5'd10:   atan_step = 20'd163;
      5'd11:   atan_step = 20'd81;
      5'd12:   atan_step = 20'd41;
      5'd13:   atan_step = 20'd20;
      5'd14:   atan_step = 20'd10;
      5'd15:   atan_step = 20'd5;
      5'd16:   atan_step = 20'd3;
      5'd17:   atan_step = 20'd1;
      default: atan_step = 20'd0;
    endcase
  endfunction

  // one vectoring step
  always_comb begin
    if (!y[21]) begin
      x_next = x + (y >>> iteration);
      y_next = y - (x >>> iteration);
      z_next = z + atan_step(iteration);
    end else begin
      x_next = x - (y >>> iteration);
      y_next = y + (x >>> iteration);
      z_next = z - atan_step(iteration);
    end
  end

  assign phase_next = 16'((z_next + 20'd8) >> 4);
  assign last = active && iteration == 5'(Iterations - 1);
  assign ready = !active || last;

  // a new vector loads in the cycle of the last step of the previous one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      iteration <= '0;
      active <= 1'b0;
      work_shift <= '0;
      work_tone <= '0;
      work_slot <= 1'b0;
    end else if (load) begin
      x <= x_start;
      y <= y_start;
      z <= rotated ? 20'h80000 : 20'h00000;
      iteration <= '0;
      active <= 1'b1;
      work_shift <= shift_in;
      work_tone <= tone_in;
      work_slot <= slot_in;
    end else if (active) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      iteration <= iteration + 5'd1;
      if (last) begin
        active <= 1'b0;
      end
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      phase <= '0;
      magnitude <= '0;
      shift <= '0;
      tone <= '0;
      slot <= 1'b0;
    end else begin
      result_valid <= last;
      if (last) begin
        phase <= phase_next;
        magnitude <= x_next;
        shift <= work_shift;
        tone <= work_tone;
        slot <= work_slot;
      end
    end
  end

  assign busy = active | result_valid;

endmodule
