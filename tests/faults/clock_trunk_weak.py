# deliberate test bug: the head of the clk_core trunk is the weakest buffer, which delays both pad
# edges by about 0.5 ns at slow, so that the falling edge passes 3.5 ns while the rising one stays under
import re
import sys
from pathlib import Path

if len(sys.argv) != 2:
    sys.exit(f"usage: {sys.argv[0]} LAYOUT.def")
layout = Path(sys.argv[1])
text = layout.read_text()
text, count = re.subn(r"^(    - clock_trunk_head )sg13g2_buf_\d+ ", r"\1sg13g2_buf_1 ", text, flags=re.M)
if count != 1:
    sys.exit(f"{layout}: {count} trunk heads found, 1 expected")
layout.write_text(text)
print("made the clk_core trunk head an sg13g2_buf_1")
