module range_walk #(
  parameter int NUM_TONES = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [15:0]               amplitude_in,
  input  logic [15:0]               phase_in,
  input  logic [2:0]                tone_in,
  input  logic                      slot_in,
  input  logic [11:0]               temperature,
  output logic [NUM_TONES-1:0]      read_enable,
  output logic [8:0]                read_address,
  input  logic [NUM_TONES*16-1:0]   read_data,
  output logic                      reading,
  output logic                      result_valid,
  output logic [15:0]               corrected,
  output logic [15:0]               amplitude,
  output logic [2:0]                tone,
  output logic                      slot,
  output logic                      busy
);

  // a read request reaches read_data three cycles later: port register,
  // memory, wrapper register
  localparam int ReadLatency = 3;
  localparam int LastRead = ReadLatency + 3;
  localparam int LastStep = LastRead + 8;

  logic               first_active;
  logic [3:0]         first_step;
  logic [4:0]         amplitude_index;
  logic [7:0]         amplitude_fraction;
  logic               amplitude_full;
  logic [3:0]         temperature_index;
  logic [7:0]         temperature_fraction;
  logic               temperature_full;
  logic [15:0]        first_phase;
  logic [15:0]        first_amplitude;
  logic [2:0]         first_tone;
  logic               first_slot;
  logic [15:0]        data_selected;
  logic signed [15:0] corner_low;
  logic signed [24:0] top;
  logic signed [24:0] bottom;
  logic signed [16:0] top_difference;
  logic signed [16:0] bottom_difference;
  logic [1:0]         corner_read;
  logic               first_done;

  logic               second_active;
  logic               finishing;
  logic [2:0]         second_step;
  logic [7:0]         second_fraction;
  logic [15:0]        second_phase;
  logic [15:0]        second_amplitude;
  logic [2:0]         second_tone;
  logic               second_slot;
  logic signed [32:0] walk;
  logic signed [25:0] walk_difference;
  logic               first_bit;
  logic               second_bit;

  // corner reads: (t, a), (t, a+1), (t+1, a), (t+1, a+1)
  assign corner_read = first_step[1:0];
  assign reading = first_active && first_step < 4'd4;
  assign read_address = {temperature_index + {3'b000, corner_read[1]}, amplitude_index + {4'b0000, corner_read[0]}};

  always_comb begin
    read_enable = '0;
    for (int k = 0; k < NUM_TONES; k++) begin
      if (reading && first_tone == 3'(k)) begin
        read_enable[k] = 1'b1;
      end
    end
  end

  always_comb begin
    data_selected = read_data[15:0];
    for (int k = 1; k < NUM_TONES; k++) begin
      if (first_tone == 3'(k)) begin
        data_selected = read_data[k*16 +: 16];
      end
    end
  end

  // amplitude interpolation, both rows at once, fraction bits msb first
  assign first_bit = amplitude_fraction[3'(LastStep - first_step)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_active <= 1'b0;
      first_step <= '0;
      amplitude_index <= '0;
      amplitude_fraction <= '0;
      amplitude_full <= 1'b0;
      temperature_index <= '0;
      temperature_fraction <= '0;
      temperature_full <= 1'b0;
      first_phase <= '0;
      first_amplitude <= '0;
      first_tone <= '0;
      first_slot <= 1'b0;
      first_done <= 1'b0;
      corner_low <= '0;
      top <= '0;
      bottom <= '0;
      top_difference <= '0;
      bottom_difference <= '0;
    end else begin
      first_done <= 1'b0;

      if (start) begin
        first_active <= 1'b1;
        first_step <= '0;
        amplitude_full <= amplitude_in[15:11] == 5'd31;
        amplitude_index <= (amplitude_in[15:11] == 5'd31) ? 5'd30 : amplitude_in[15:11];
        amplitude_fraction <= (amplitude_in[15:11] == 5'd31) ? 8'd0 : amplitude_in[10:3];
        temperature_full <= temperature[11:8] == 4'd15;
        temperature_index <= (temperature[11:8] == 4'd15) ? 4'd14 : temperature[11:8];
        temperature_fraction <= (temperature[11:8] == 4'd15) ? 8'd0 : temperature[7:0];
        first_phase <= phase_in;
        first_amplitude <= amplitude_in;
        first_tone <= tone_in;
        first_slot <= slot_in;
      end else if (first_active) begin
        first_step <= first_step + 4'd1;

        // a row starts when its upper corner arrives; a full fraction starts
        // from the upper corner and adds nothing
        if (first_step == 4'(ReadLatency) || first_step == 4'(ReadLatency + 2)) begin
          corner_low <= data_selected;
        end

        if (first_step == 4'(ReadLatency + 1)) begin
          top <= amplitude_full ? 25'(signed'(data_selected)) : 25'(corner_low);
          top_difference <= 17'(signed'(data_selected)) - 17'(corner_low);
        end

        if (first_step == 4'(LastRead)) begin
          bottom <= amplitude_full ? 25'(signed'(data_selected)) : 25'(corner_low);
          bottom_difference <= 17'(signed'(data_selected)) - 17'(corner_low);
        end else if (first_step > 4'(LastRead)) begin
          top <= (top <<< 1) + (first_bit ? 25'(top_difference) : 25'sd0);
          bottom <= (bottom <<< 1) + (first_bit ? 25'(bottom_difference) : 25'sd0);
        end

        if (first_step == 4'(LastStep)) begin
          first_active <= 1'b0;
          first_done <= 1'b1;
        end
      end
    end
  end

  // temperature interpolation and rounding
  assign second_bit = second_fraction[3'(7 - second_step)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_active <= 1'b0;
      finishing <= 1'b0;
      second_step <= '0;
      second_fraction <= '0;
      second_phase <= '0;
      second_amplitude <= '0;
      second_tone <= '0;
      second_slot <= 1'b0;
      walk <= '0;
      walk_difference <= '0;
    end else begin
      finishing <= 1'b0;

      if (first_done) begin
        second_active <= 1'b1;
        second_step <= '0;
        second_fraction <= temperature_fraction;
        second_phase <= first_phase;
        second_amplitude <= first_amplitude;
        second_tone <= first_tone;
        second_slot <= first_slot;
        walk <= temperature_full ? 33'(bottom) : 33'(top);
        walk_difference <= 26'(bottom) - 26'(top);
      end else if (second_active) begin
        walk <= (walk <<< 1) + (second_bit ? 33'(walk_difference) : 33'sd0);
        second_step <= second_step + 3'd1;
        if (second_step == 3'd7) begin
          second_active <= 1'b0;
          finishing <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      corrected <= '0;
      amplitude <= '0;
      tone <= '0;
      slot <= 1'b0;
    end else begin
      result_valid <= finishing;
      if (finishing) begin
        corrected <= second_phase - walk[31:16] - {15'd0, walk[15]};
        amplitude <= second_amplitude;
        tone <= second_tone;
        slot <= second_slot;
      end
    end
  end

  assign busy = first_active | first_done | second_active | finishing | result_valid;

endmodule
