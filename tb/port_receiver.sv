`timescale 1ns/1ps

module port_receiver (
  input  logic       port_clk,
  input  logic [7:0] port_data,
  input  logic       port_valid,
  output logic       port_ready
);

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int HOLD = 2;

  int ready_mode = ALWAYS;
  int ready_percent = 70;

  // Without pad delays the chip's launch edge comes 4.2 ns after the port_clk rise and still
  // uses port_ready, so ready moves later than that, inside the specification's 1.0 to 7.5 ns.
  realtime ready_delay = 6.0;

  bit [63:0] records[$];
  realtime record_times[$];
  bit [63:0] assembly;
  int byte_count = 0;
  int bytes_total = 0;
  int x_bytes = 0;
  realtime first_byte_time;
  bit waiting = 1'b0;
  logic [7:0] waiting_data;

  initial port_ready = 1'b0;

  // drop a partly received record, after a reset
  function automatic void flush();
    byte_count = 0;
    assembly = '0;
    waiting = 1'b0;
  endfunction

  function automatic void clear();
    flush();
    records.delete();
    record_times.delete();
  endfunction

  // a transfer at every rising edge with valid and ready, then ready moves a little later
  initial begin
    bit next_ready;

    forever begin
      @(posedge port_clk);

      // a byte not taken stays on the pins
      if (waiting && (port_valid !== 1'b1 || port_data !== waiting_data)) begin
        $display("BENCH FAIL port byte %h not taken at the previous port_clk rise changed to valid %b data %h at %0t",
                 waiting_data, port_valid, port_data, $realtime);
        $error("port byte withdrawn");
        $finish;
      end
      waiting = (port_valid === 1'b1 && port_ready !== 1'b1);
      waiting_data = port_data;

      if (port_valid === 1'b1 && port_ready === 1'b1) begin
        if ($isunknown(port_data))
          x_bytes++;
        if (byte_count == 0)
          first_byte_time = $realtime;
        assembly = {assembly[55:0], port_data};
        byte_count++;
        bytes_total++;
        if (byte_count == 8) begin
          records.push_back(assembly);
          record_times.push_back(first_byte_time);
          byte_count = 0;
        end
      end

      case (ready_mode)
        ALWAYS: next_ready = 1'b1;
        RANDOM: next_ready = ($urandom_range(99) < ready_percent);
        default: next_ready = 1'b0;
      endcase
      #(ready_delay);
      port_ready = next_ready;
    end
  end

endmodule
