module mem_bist #(
  parameter int NUM_TONES = 3
) (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  output logic busy,
  output logic done,
  output logic pass,
  output logic [2*NUM_TONES+1:0] fail,

  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic [8:0] bist_addr,
  output logic       bist_wdata,

  input  logic [2*NUM_TONES-1:0][15:0] table_rdata,
  input  logic [1:0][63:0]             buffer_rdata
);

  localparam int NUM_TABLES = 2 * NUM_TONES;
  localparam int NUM_SRAMS  = NUM_TABLES + 2;

  // March C-: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    MARCH,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;

  logic       op_read;
  logic       op_write;
  logic       op_data;
  logic       element_down;
  logic       element_single;
  logic       last_op;
  logic       last_address;

  logic       check_issue;
  logic       check_sram;
  logic       check_compare;
  logic       expect_issue;
  logic       expect_sram;
  logic       expect_compare;
  logic [NUM_SRAMS-1:0] mismatch;

  // operation of the current step
  assign element_down   = element == 3'd3 || element == 3'd4;
  assign element_single = element == 3'd0 || element == LAST_ELEMENT;
  assign op_read        = element != 3'd0 && !second_op;
  assign op_write       = element == 3'd0 || second_op;

  always_comb begin
    case (element)
      3'd0:    op_data = 1'b0;
      3'd1:    op_data = second_op;
      3'd2:    op_data = ~second_op;
      3'd3:    op_data = second_op;
      3'd4:    op_data = ~second_op;
      default: op_data = 1'b0;
    endcase
  end

  assign last_address = element_down ? address == 9'd0 : address == 9'd511;
  assign last_op      = last_address && (element_single || second_op);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 3'd0;
      element    <= 3'd0;
      address    <= 9'd0;
      second_op  <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
      bist_en    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= SETUP;
            busy       <= 1'b1;
            done       <= 1'b0;
            wait_count <= 3'd0;
            element    <= 3'd0;
            address    <= 9'd0;
            second_op  <= 1'b0;
          end
        end

        // the data path enters reset first, and the macros see no access in
        // the cycle before and after BIST_EN changes
        SETUP: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            bist_en <= 1'b1;
          end
          if (wait_count == 3'd5) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (last_op && element == LAST_ELEMENT) begin
            state      <= FINISH;
            wait_count <= 3'd0;
          end else if (last_op) begin
            element   <= element + 3'd1;
            second_op <= 1'b0;
            address   <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
          end else if (element_single || second_op) begin
            second_op <= 1'b0;
            address   <= element_down ? address - 9'd1 : address + 9'd1;
          end else begin
            second_op <= 1'b1;
          end
        end

        // drain the compare pipeline, then hand the macros back
        FINISH: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd4) begin
            bist_en <= 1'b0;
          end
          if (wait_count == 3'd6) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // macro controls, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_addr    <= 9'd0;
      bist_wdata   <= 1'b0;
      check_issue  <= 1'b0;
      expect_issue <= 1'b0;
    end else begin
      bist_men     <= state == MARCH;
      bist_wen     <= state == MARCH && op_write;
      bist_addr    <= address;
      bist_wdata   <= op_data;
      check_issue  <= state == MARCH && op_read;
      expect_issue <= element == 3'd2 || element == 3'd4;
    end
  end

  // a read is in the macro one edge after issue and in the read register
  // one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sram     <= 1'b0;
      check_compare  <= 1'b0;
      expect_sram    <= 1'b0;
      expect_compare <= 1'b0;
    end else begin
      check_sram     <= check_issue;
      check_compare  <= check_sram;
      expect_sram    <= expect_issue;
      expect_compare <= expect_sram;
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_TABLES; i++) begin
      mismatch[i] = table_rdata[i] != {16{expect_compare}};
    end
    for (int i = 0; i < 2; i++) begin
      mismatch[NUM_TABLES+i] = buffer_rdata[i] != {64{expect_compare}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && start) begin
      fail <= '0;
    end else if (check_compare) begin
      fail <= fail | mismatch;
    end
  end

  assign pass = done && fail == '0;

endmodule
