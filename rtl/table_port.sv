module table_port #(
  parameter int NUM_TONES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2*NUM_TONES-1:0]      read_enable,
  input  logic [2*9-1:0]              read_address,
  input  logic [1:0]                  reading,
  input  logic                        tbl_req,
  input  logic                        tbl_write,
  input  logic [3:0]                  tbl_sel,
  input  logic [8:0]                  tbl_addr,
  input  logic [15:0]                 tbl_wdata,
  output logic                        tbl_ack,
  output logic [15:0]                 tbl_rdata,
  output logic [2*NUM_TONES-1:0]      table_men,
  output logic [2*NUM_TONES-1:0]      table_wen,
  output logic [2*NUM_TONES*9-1:0]    table_addr,
  output logic [2*NUM_TONES*16-1:0]   table_wdata,
  input  logic [2*NUM_TONES*16-1:0]   table_rdata,
  output logic                        busy
);

  localparam int Tables = 2 * NUM_TONES;

  logic [8:0]  address [2];
  logic [15:0] write_data;
  logic [3:0]  select;
  logic [2:0]  access_step;
  logic        access_active;
  logic        release_wait;
  logic        grant;
  logic        channel;
  logic [15:0] data_selected;

  // an access is granted only outside the corner reads, so that the four
  // corners of one interpolation always come from the same table contents
  assign grant = tbl_req && !access_active && !release_wait && reading == 2'b00;
  assign channel = tbl_sel >= 4'(NUM_TONES);

  always_comb begin
    data_selected = '0;
    for (int t = 0; t < Tables; t++) begin
      if (select == 4'(t)) begin
        data_selected = table_rdata[t*16 +: 16];
      end
    end
  end

  // memory port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_men <= '0;
      table_wen <= '0;
      address[0] <= '0;
      address[1] <= '0;
      write_data <= '0;
    end else if (grant) begin
      for (int t = 0; t < Tables; t++) begin
        table_men[t] <= tbl_sel == 4'(t);
        table_wen[t] <= tbl_write && tbl_sel == 4'(t);
      end
      address[channel] <= tbl_addr;
      write_data <= tbl_wdata;
    end else begin
      table_men <= read_enable;
      table_wen <= '0;
      for (int g = 0; g < 2; g++) begin
        if (|read_enable[g*NUM_TONES +: NUM_TONES]) begin
          address[g] <= read_address[g*9 +: 9];
        end
      end
    end
  end

  for (genvar t = 0; t < Tables; t++) begin : g_table
    assign table_addr[t*9 +: 9] = address[t / NUM_TONES];
    assign table_wdata[t*16 +: 16] = write_data;
  end

  // access sequence: port register, memory, read register, acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      access_step <= '0;
      access_active <= 1'b0;
      release_wait <= 1'b0;
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_ack <= 1'b0;

      if (grant) begin
        select <= tbl_sel;
        access_step <= '0;
        access_active <= 1'b1;
      end else if (access_active) begin
        access_step <= access_step + 3'd1;
        if (access_step == 3'd2) begin
          access_active <= 1'b0;
          release_wait <= 1'b1;
          tbl_ack <= 1'b1;
          tbl_rdata <= data_selected;
        end
      end else if (release_wait && !tbl_req) begin
        release_wait <= 1'b0;
      end
    end
  end

  assign busy = access_active | release_wait | tbl_ack | (|table_men);

endmodule
