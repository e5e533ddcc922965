module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan controls the reset straight from the pin. The bypass is a kit cell, so that
  // synthesis cannot merge the pin into the released reset, which would give the raw
  // reset a path around the synchronizer.
  sg13g2_mux2_2 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
