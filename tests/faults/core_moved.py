# deliberate test bug: every core row starts ten sites further east, so the core leaves its frozen box
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.def")
text = layout.read_text()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
shift = round(10 * 0.48 * dbu)
text, count = re.subn(r"^(ROW \S+ CoreSite )(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + shift}", text, flags=re.M)
if count == 0:
    sys.exit("no core rows")
layout.write_text(text)
print(f"moved {count} core rows by {shift / dbu} um")
