# deliberate test bug: one input of a spare cell that the fix uses is taken off its net
import re
import sys
from pathlib import Path

if len(sys.argv) != 2:
    sys.exit(f"usage: {sys.argv[0]} LAYOUT.def")
layout = Path(sys.argv[1])
text = layout.read_text()
used = re.search(r"\( (spare_\d+_\d+_(?:nand2|nor2|inv_[ab]|mux2|aoi21|flop_[ab])) (?:X|Y|Q|Q_N) \)", text)
if not used:
    sys.exit(f"{layout}: no spare cell drives a net")
spare = used.group(1)
text, count = re.subn(rf" \( {spare} (A|B|A0|A1|A2|B1|S|D|RESET_B) \)", "", text, count=1)
if count == 0:
    sys.exit(f"{layout}: no input of {spare} on a net")
layout.write_text(text)
print(f"took an input of {spare} off its net")
