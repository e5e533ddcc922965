// the check takes library pads for black boxes, which would cut the held scan_en and
// test_mode off from the core, so the pads are given here as buffers
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

// bond pads are metal alone
module bondpad_70x70 (input pad);
  wire unused = pad;
endmodule
