module point_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_valid,
  input  logic [63:0] record,
  output logic        overflow,
  output logic [10:0] level,
  input  logic        port_busy,
  output logic        buf_busy,

  output logic        stage_valid,
  output logic [63:0] stage_record,
  input  logic        take,

  output logic [1:0]       sram_men,
  output logic             sram_wen,
  output logic [8:0]       sram_addr,
  output logic [63:0]      sram_wdata,
  input  logic [1:0][63:0] sram_rdata
);

  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic        full;
  logic        write_now;
  logic        read_now;
  logic        read_issued;

  assign level     = write_pointer - read_pointer;
  assign full      = level[10];
  assign write_now = record_valid && !full;

  // a write takes the cycle and the read follows in the next one
  assign read_now = !write_now && level != 11'd0 && !stage_valid && !read_issued;

  assign sram_wen   = write_now;
  assign sram_addr  = write_now ? write_pointer[8:0] : read_pointer[8:0];
  assign sram_wdata = record;
  assign sram_men[0] = (write_now && !write_pointer[9]) || (read_now && !read_pointer[9]);
  assign sram_men[1] = (write_now &&  write_pointer[9]) || (read_now &&  read_pointer[9]);

  // the staged record sits in the read register of its bank, and any write
  // drops it so that it is read again, because the output must not depend on
  // a macro holding its data through a write
  assign stage_record = sram_rdata[read_pointer[9]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      read_pointer  <= 11'd0;
      read_issued   <= 1'b0;
      stage_valid   <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow    <= record_valid && full;
      read_issued <= read_now;
      stage_valid <= (stage_valid || read_issued) && !take && !write_now;

      if (write_now) begin
        write_pointer <= write_pointer + 11'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 11'd1;
      end
    end
  end

  assign buf_busy = record_valid || level != 11'd0 || port_busy;

endmodule
