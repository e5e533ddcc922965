# deliberate test bug: a stray row 200 um above the core enlarges the core area
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.def")
text = layout.read_text()
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
if not rows:
    sys.exit("no rows")
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
site, x, y, orient, count, step = max(rows, key=lambda row: int(row[2]))
stray = f"ROW ROW_STRAY {site} {x} {int(y) + 200 * dbu} {orient} DO {count} BY 1 STEP {step} 0 ;"
last = list(re.finditer(r"^ROW .*$", text, re.M))[-1]
layout.write_text(text[:last.end()] + "\n" + stray + text[last.end():])
print(f"added {stray}")
