# deliberate test bug: a spare flop that the fix uses is clocked from its own data net
import re
import sys
from pathlib import Path

if len(sys.argv) != 2:
    sys.exit(f"usage: {sys.argv[0]} LAYOUT.def")
layout = Path(sys.argv[1])
text = layout.read_text()
used = re.search(r"\( (spare_\d+_\d+_flop_[ab]) (?:Q|Q_N) \)", text)
if not used:
    sys.exit(f"{layout}: no spare flop drives a net")
flop = used.group(1)
text, count = re.subn(rf" \( {flop} CLK \)", "", text, count=1)
if count == 0 or f"( {flop} D )" not in text:
    sys.exit(f"{layout}: {flop} has no clock or data net")
text = text.replace(f"( {flop} D )", f"( {flop} D ) ( {flop} CLK )", 1)
layout.write_text(text)
print(f"moved the clock of {flop} onto its data net")
