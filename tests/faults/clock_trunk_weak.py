# deliberate test bug: the clk_core trunk's head is the weakest buffer and its tail a quarter of its size,
# which delays both pad edges alike, so that the falling edge passes 3.5 ns at slow while the rising
# one stays under
import re
import sys
from pathlib import Path

if len(sys.argv) != 2:
    sys.exit(f"usage: {sys.argv[0]} LAYOUT.def")
layout = Path(sys.argv[1])
text = layout.read_text()
for cell, master in (("head", "sg13g2_buf_1"), ("tail", "sg13g2_buf_4")):
    text, count = re.subn(rf"^(    - clock_trunk_{cell} )sg13g2_buf_\d+ ", rf"\g<1>{master} ", text, flags=re.M)
    if count != 1:
        sys.exit(f"{layout}: {count} trunk {cell} cells found, 1 expected")
layout.write_text(text)
print("made the clk_core trunk head an sg13g2_buf_1 and its tail an sg13g2_buf_4")
