module vector_normalize (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [35:0] i_value,
  input  logic signed [35:0] q_value,
  input  logic               take,
  output logic               pending,
  output logic signed [21:0] x_start,
  output logic signed [21:0] y_start,
  output logic               rotated,
  output logic [4:0]         shift,
  output logic               busy
);

  logic [35:0]        i_magnitude;
  logic [35:0]        q_magnitude;
  logic [35:0]        magnitude_or;
  logic [5:0]         length;
  logic [4:0]         shift_next;
  logic signed [16:0] i_shifted;
  logic signed [16:0] q_shifted;
  logic signed [21:0] x_raw;
  logic signed [21:0] y_raw;
  logic               magnitude_ready;
  logic               shift_ready;

  // i_value and q_value are not registered here, so they must stay stable
  // from start until pending rises

  // magnitude of the larger component
  assign i_magnitude = i_value[35] ? 36'(-i_value) : 36'(i_value);
  assign q_magnitude = q_value[35] ? 36'(-q_value) : 36'(q_value);

  // bit length and shift
  always_comb begin
    length = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (magnitude_or[b]) begin
        length = 6'(b + 1);
      end
    end
  end

  assign shift_next = (length > 6'd16) ? 5'(length - 6'd16) : 5'd0;

  // scale to 18 bits and rotate into the right half plane
  assign i_shifted = 17'(i_value >>> shift);
  assign q_shifted = 17'(q_value >>> shift);
  assign x_raw = {{3{i_shifted[16]}}, i_shifted, 2'b00};
  assign y_raw = {{3{q_shifted[16]}}, q_shifted, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_or <= '0;
      magnitude_ready <= 1'b0;
      shift_ready <= 1'b0;
      shift <= '0;
      pending <= 1'b0;
      x_start <= '0;
      y_start <= '0;
      rotated <= 1'b0;
    end else begin
      magnitude_ready <= start;
      shift_ready <= magnitude_ready;

      if (start) begin
        magnitude_or <= i_magnitude | q_magnitude;
      end

      if (magnitude_ready) begin
        shift <= shift_next;
      end

      if (shift_ready) begin
        pending <= 1'b1;
        rotated <= x_raw[21];
        if (x_raw[21]) begin
          x_start <= -x_raw;
          y_start <= -y_raw;
        end else begin
          x_start <= x_raw;
          y_start <= y_raw;
        end
      end else if (take) begin
        pending <= 1'b0;
      end
    end
  end

  assign busy = magnitude_ready | shift_ready | pending;

endmodule
