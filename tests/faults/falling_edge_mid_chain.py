# deliberate test bug: a register in the middle of a scan chain takes its clock from the inverted
# clock of the falling-edge port_clk flop, so that a falling-edge flop stands before rising-edge ones
import re
import sys
from pathlib import Path

if len(sys.argv) != 2:
    sys.exit(f"usage: {sys.argv[0]} LAYOUT.def")
layout = Path(sys.argv[1])
text = layout.read_text()
moved = r"( u_core.u_reg_bank.tbl_addr\[1\]$_DFFE_PN0P_ CLK )"
falling = "( u_core.u_clock_reset.port_clk_q$_DFF_NN0_ CLK )"
if text.count(moved) != 1 or text.count(falling) != 1:
    sys.exit(f"{layout}: {text.count(moved)} and {text.count(falling)} of the two clock pins found, 1 each expected")
text = text.replace(" " + moved, "", 1)
text = text.replace(falling, f"{falling} {moved}", 1)
layout.write_text(text)
print("moved the clock pin of u_core.u_reg_bank.tbl_addr[1] to the inverted clock of the port_clk flop")
