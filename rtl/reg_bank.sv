module reg_bank
  import muslin_pkg::*;
#(
  parameter int NUM_TONES = 3
) (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic                          dp_reset,
  output logic [15:0]                   line_points,
  output logic [12:0]                   point_samples,
  output logic [23:0]                   point_recip,
  output logic [11:0]                   temperature,
  output logic [4*NUM_TONES-1:0]        unwrap_shift,
  output logic [NUM_TONES-1:0][31:0]    tone_freq,

  input  logic                          fifo_overrun,
  input  logic                          buffer_overflow,
  input  logic                          sync_ignored,
  input  logic                          line_done,
  input  logic                          line_active,
  input  logic                          engine_busy,
  input  logic                          port_busy,
  input  logic [10:0]                   buffer_level,
  input  logic [1:0][NUM_TONES-1:0]     ref_valid,
  output logic                          irq,

  output logic                          bist_start,
  input  logic                          bist_busy,
  input  logic                          bist_done,
  input  logic                          bist_pass,
  input  logic [2*NUM_TONES+1:0]        bist_fail,

  output logic                          tbl_req,
  output logic                          tbl_write,
  output logic [3:0]                    tbl_sel,
  output logic [8:0]                    tbl_addr,
  output logic [15:0]                   tbl_wdata,
  input  logic                          tbl_ack,
  input  logic [15:0]                   tbl_rdata
);

  localparam int NUM_TABLES = 2 * NUM_TONES;

  logic                       control_q;
  logic [15:0]                line_points_q;
  logic [12:0]                point_samples_q;
  logic [23:0]                point_recip_q;
  logic [11:0]                temperature_q;
  logic [4*NUM_TONES-5:0]     unwrap_q;
  logic [NUM_TONES-1:0][31:0] tone_freq_q;
  logic [3:0]                 irq_enable_q;
  logic [12:0]                table_addr_q;
  logic [31:0]                scratch_q;

  logic [3:0]  status_q;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic        irq_next;
  logic        status_change;
  logic        clk_status;
  logic        idle;
  logic [15:0] table_rdata_q;
  logic        table_rdata_valid_q;
  logic        table_read_done;
  logic        table_rdata_load;
  logic        clk_table_rdata;

  logic        write_control;
  logic        write_line_points;
  logic        write_point_samples;
  logic        write_point_recip;
  logic        write_temperature;
  logic        write_unwrap_shift;
  logic        write_tone_freq;
  logic        write_status;
  logic        write_irq_enable;
  logic        write_bist;
  logic        write_table_addr;
  logic        write_table_data;
  logic        write_scratch;
  logic        table_exists_addr;
  logic        table_exists_data;
  logic [12:0] samples_clamped;

  // write decode
  assign write_control       = reg_write && reg_address == ADDR_CONTROL;
  assign write_line_points   = reg_write && reg_address == ADDR_LINE_POINTS;
  assign write_point_samples = reg_write && reg_address == ADDR_POINT_SAMPLES;
  assign write_point_recip   = reg_write && reg_address == ADDR_POINT_RECIP;
  assign write_temperature   = reg_write && reg_address == ADDR_TEMPERATURE;
  assign write_unwrap_shift  = reg_write && reg_address == ADDR_UNWRAP_SHIFT;
  assign write_tone_freq     = reg_write && reg_address[6:3] == ADDR_TONE_FREQ[6:3]
                               && 32'(reg_address[2:0]) < NUM_TONES;
  assign write_status        = reg_write && reg_address == ADDR_STATUS;
  assign write_irq_enable    = reg_write && reg_address == ADDR_IRQ_ENABLE;
  assign write_bist          = reg_write && reg_address == ADDR_BIST;
  assign write_table_addr    = reg_write && reg_address == ADDR_TABLE_ADDR;
  assign write_table_data    = reg_write && reg_address == ADDR_TABLE_DATA;
  assign write_scratch       = reg_write && reg_address == ADDR_SCRATCH;

  // a table number without a memory is answered here and never requested
  assign table_exists_addr = 32'(reg_wdata[12:9]) < NUM_TABLES;
  assign table_exists_data = 32'(table_addr_q[12:9]) < NUM_TABLES;

  always_comb begin
    if (reg_wdata[12:0] > 13'(POINT_SAMPLES_MAX)) begin
      samples_clamped = POINT_SAMPLES_MAX;
    end else if (reg_wdata[12:0] < 13'(POINT_SAMPLES_MIN)) begin
      samples_clamped = POINT_SAMPLES_MIN;
    end else begin
      samples_clamped = reg_wdata[12:0];
    end
  end

  // configuration, clocked only by register writes
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      control_q       <= 1'b0;
      line_points_q   <= LINE_POINTS_RESET;
      point_samples_q <= POINT_SAMPLES_RESET;
      point_recip_q   <= POINT_RECIP_RESET;
      temperature_q   <= 12'd0;
      unwrap_q        <= '0;
      tone_freq_q     <= '0;
      irq_enable_q    <= 4'd0;
      table_addr_q    <= 13'd0;
      scratch_q       <= 32'd0;
      tbl_write       <= 1'b0;
      tbl_sel         <= 4'd0;
      tbl_addr        <= 9'd0;
      tbl_wdata       <= 16'd0;
    end else begin
      if (write_control) begin
        control_q <= reg_wdata[0];
      end
      if (write_line_points) begin
        line_points_q <= reg_wdata[15:0];
      end
      if (write_point_samples) begin
        point_samples_q <= samples_clamped;
      end
      if (write_point_recip) begin
        point_recip_q <= reg_wdata[23:0];
      end
      if (write_temperature) begin
        temperature_q <= reg_wdata[11:0];
      end
      if (write_unwrap_shift) begin
        unwrap_q <= reg_wdata[4*NUM_TONES-5:0];
      end
      if (write_tone_freq) begin
        tone_freq_q[reg_address[2:0]] <= reg_wdata;
      end
      if (write_irq_enable) begin
        irq_enable_q <= reg_wdata[3:0];
      end
      if (write_scratch) begin
        scratch_q <= reg_wdata;
      end

      // table access: an address write reads that entry, a data write
      // writes the entry and steps the address
      if (write_table_addr) begin
        table_addr_q <= reg_wdata[12:0];
        tbl_write    <= 1'b0;
        tbl_sel      <= reg_wdata[12:9];
        tbl_addr     <= reg_wdata[8:0];
      end
      if (write_table_data) begin
        table_addr_q[8:0] <= table_addr_q[8:0] + 9'd1;
        tbl_write         <= 1'b1;
        tbl_sel           <= table_addr_q[12:9];
        tbl_addr          <= table_addr_q[8:0];
        tbl_wdata         <= reg_wdata[15:0];
      end
    end
  end

  assign dp_reset      = control_q;
  assign line_points   = line_points_q == 16'd0 ? 16'd1 : line_points_q;
  assign point_samples = point_samples_q;
  assign point_recip   = point_recip_q;
  assign temperature   = temperature_q;
  assign unwrap_shift  = {4'd0, unwrap_q};
  assign tone_freq     = tone_freq_q;

  // status, on the free clock; a hardware set wins over a clear
  always_comb begin
    status_set                         = 4'd0;
    status_set[STATUS_FIFO_OVERRUN]    = fifo_overrun;
    status_set[STATUS_BUFFER_OVERFLOW] = buffer_overflow;
    status_set[STATUS_SYNC_IGNORED]    = sync_ignored;
    status_set[STATUS_LINE_DONE]       = line_done;
  end

  assign status_clear = write_status ? reg_wdata[3:0] : 4'd0;
  assign idle         = !line_active && !engine_busy && !port_busy && buffer_level == 11'd0;
  assign irq_next     = |(status_q & irq_enable_q);

  // the status bits and irq are clocked only when an event, a clear or a new irq level is due
  assign status_change = (|status_set) | write_status | (irq_next != irq);

  clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_change),
    .test_enable (test_mode),
    .gated_clk   (clk_status)
  );

  always_ff @(posedge clk_status or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= 4'd0;
      irq      <= 1'b0;
    end else begin
      status_q <= status_set | (status_q & ~status_clear);
      irq      <= irq_next;
    end
  end

  // BIST start pulse, which also opens the BIST clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_bist && reg_wdata[0] && !bist_busy;
    end
  end

  // table request, held until the engine acknowledges it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
    end else begin
      if (write_table_addr) begin
        tbl_req <= table_exists_addr;
      end else if (write_table_data) begin
        tbl_req <= table_exists_data;
      end else if (tbl_req && tbl_ack) begin
        tbl_req <= 1'b0;
      end
    end
  end

  // table read data, cleared by an address write and loaded when a read is acknowledged
  assign table_read_done  = !write_table_data && tbl_req && tbl_ack && !tbl_write;
  assign table_rdata_load = write_table_addr || table_read_done;

  clock_gate u_gate_table_rdata (
    .clk         (clk),
    .enable      (table_rdata_load),
    .test_enable (test_mode),
    .gated_clk   (clk_table_rdata)
  );

  always_ff @(posedge clk_table_rdata or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata_q       <= 16'd0;
      table_rdata_valid_q <= 1'b0;
    end else begin
      if (write_table_addr) begin
        table_rdata_q       <= 16'd0;
        table_rdata_valid_q <= !table_exists_addr;
      end else begin
        table_rdata_q       <= tbl_rdata;
        table_rdata_valid_q <= 1'b1;
      end
    end
  end

  // read mux
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_address)
      ADDR_ID:            reg_rdata = {ID_DEVICE, ID_REVISION, 8'(NUM_TONES)};
      ADDR_CONTROL:       reg_rdata[0] = control_q;
      ADDR_LINE_POINTS:   reg_rdata[15:0] = line_points_q;
      ADDR_POINT_SAMPLES: reg_rdata[12:0] = point_samples_q;
      ADDR_POINT_RECIP:   reg_rdata[23:0] = point_recip_q;
      ADDR_TEMPERATURE:   reg_rdata[11:0] = temperature_q;
      ADDR_UNWRAP_SHIFT:  reg_rdata[4*NUM_TONES-5:0] = unwrap_q;
      ADDR_STATUS: begin
        reg_rdata[3:0]                = status_q;
        reg_rdata[STATUS_LINE_ACTIVE] = line_active;
        reg_rdata[STATUS_IDLE]        = idle;
      end
      ADDR_IRQ_ENABLE:    reg_rdata[3:0] = irq_enable_q;
      ADDR_BUFFER_LEVEL:  reg_rdata[10:0] = buffer_level;
      ADDR_REF_VALID: begin
        reg_rdata[NUM_TONES-1:0]   = ref_valid[0];
        reg_rdata[NUM_TONES+7:8]   = ref_valid[1];
      end
      ADDR_BIST: begin
        reg_rdata[0]                  = bist_busy;
        reg_rdata[1]                  = bist_done;
        reg_rdata[2]                  = bist_pass;
        reg_rdata[2*NUM_TONES+17:16]  = bist_fail;
      end
      ADDR_TABLE_ADDR:    reg_rdata[12:0] = table_addr_q;
      ADDR_TABLE_DATA: begin
        reg_rdata[15:0] = table_rdata_q;
        reg_rdata[31]   = table_rdata_valid_q;
      end
      ADDR_SCRATCH:       reg_rdata = scratch_q;
      default: begin
        if (reg_address[6:3] == ADDR_TONE_FREQ[6:3] && 32'(reg_address[2:0]) < NUM_TONES) begin
          reg_rdata = tone_freq_q[reg_address[2:0]];
        end
      end
    endcase
  end

endmodule
