package muslin_pkg;

  // register addresses
  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CONTROL       = 7'h01;
  localparam logic [6:0] ADDR_LINE_POINTS   = 7'h02;
  localparam logic [6:0] ADDR_POINT_SAMPLES = 7'h03;
  localparam logic [6:0] ADDR_POINT_RECIP   = 7'h04;
  localparam logic [6:0] ADDR_TEMPERATURE   = 7'h05;
  localparam logic [6:0] ADDR_UNWRAP_SHIFT  = 7'h06;
  localparam logic [6:0] ADDR_TONE_FREQ     = 7'h08;
  localparam logic [6:0] ADDR_STATUS        = 7'h10;
  localparam logic [6:0] ADDR_IRQ_ENABLE    = 7'h11;
  localparam logic [6:0] ADDR_BUFFER_LEVEL  = 7'h12;
  localparam logic [6:0] ADDR_REF_VALID     = 7'h13;
  localparam logic [6:0] ADDR_BIST          = 7'h14;
  localparam logic [6:0] ADDR_TABLE_ADDR    = 7'h18;
  localparam logic [6:0] ADDR_TABLE_DATA    = 7'h19;
  localparam logic [6:0] ADDR_SCRATCH       = 7'h1F;

  // identification and reset values
  localparam logic [15:0] ID_DEVICE           = 16'h4D50;
  localparam logic [7:0]  ID_REVISION         = 8'h01;
  localparam logic [15:0] LINE_POINTS_RESET   = 16'd1000;
  localparam logic [12:0] POINT_SAMPLES_MIN   = 13'd50;
  localparam logic [12:0] POINT_SAMPLES_MAX   = 13'd4096;
  localparam logic [12:0] POINT_SAMPLES_RESET = 13'd50;

  // round(2^39 / (1023.5 * 1.646760258 * 50)), the amplitude scale at 50 samples
  localparam logic [23:0] POINT_RECIP_RESET   = 24'd6523514;

  // status bits
  localparam int STATUS_FIFO_OVERRUN    = 0;
  localparam int STATUS_BUFFER_OVERFLOW = 1;
  localparam int STATUS_SYNC_IGNORED    = 2;
  localparam int STATUS_LINE_DONE       = 3;
  localparam int STATUS_LINE_ACTIVE     = 8;
  localparam int STATUS_IDLE            = 9;

endpackage
