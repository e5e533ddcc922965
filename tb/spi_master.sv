`timescale 1ns/1ps

module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  realtime half_period = 25.0;
  realtime select_setup = 25.0;
  realtime deselect_hold = 55.0;
  realtime deselect_time = 100.0;

  int frames = 0;
  event last_edge;
  realtime last_edge_time;
  int miso_x_bits = 0;
  int miso_stray_bits = 0;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // one frame of the given number of rising edges, 48 for a whole frame
  task automatic frame(input bit write, input bit [6:0] address, input bit [31:0] write_data,
                       input int edges, output bit [31:0] read_data);
    bit [47:0] shift;

    shift = {write, address, 8'h00, write_data};
    read_data = '0;

    // miso is 0 between frames and outside read data
    if (spi_miso !== 1'b0)
      miso_stray_bits++;
    spi_cs_n = 1'b0;
    spi_mosi = shift[47];
    #(select_setup);

    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      // miso is sampled just before the rising edge, as the controller's flop sees it
      if (edge_number >= 17 && edge_number <= 48) begin
        if ($isunknown(spi_miso))
          miso_x_bits++;
        read_data[48 - edge_number] = (spi_miso === 1'b1);
      end
      if ((edge_number <= 16 || edge_number > 48 || write) && spi_miso !== 1'b0)
        miso_stray_bits++;
      spi_sclk = 1'b1;
      if (edge_number == edges) begin
        last_edge_time = $realtime;
        -> last_edge;
      end
      #(half_period);
      spi_sclk = 1'b0;
      spi_mosi = (edge_number < 48) ? shift[47 - edge_number] : 1'b0;
      if (edge_number < edges)
        #(half_period);
    end

    // the hold from the last rising edge is at least the half period, so the specification's
    // minimum of 25 ns raises spi_cs_n with the last falling edge
    #(deselect_hold - half_period);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    frames++;
    #(deselect_time);
  endtask

  task automatic write(input bit [6:0] address, input bit [31:0] data);
    bit [31:0] unused;
    frame(1'b1, address, data, 48, unused);
  endtask

  task automatic read(input bit [6:0] address, output bit [31:0] data);
    frame(1'b0, address, 32'h0, 48, data);
  endtask

endmodule
