# deliberate test bug: the north flat table moves by (dx, dy) um, west across the clk_core trunk
# (-40 0) or north into the north bank's halo (0 10)
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1])
dx, dy = float(sys.argv[2]), float(sys.argv[3])
text = layout.read_text()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = r"(- u_core\.g_table_sram\\\[4\\\]\.u_sram\.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist .*?\( )(-?\d+) (-?\d+)"
text, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + round(dx * dbu)} {int(m.group(3)) + round(dy * dbu)}",
                      text, count=1, flags=re.S)
if count == 0:
    sys.exit("no table 4")
layout.write_text(text)
print(f"moved table 4 by ({dx}, {dy}) um")
