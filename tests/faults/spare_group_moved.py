# deliberate test bug: the cells of spare group 3_3 are placed on top of group 0_0
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.def")
text = layout.read_text()
anchor = re.search(r"- spare_0_0_nand2 \S+ .*?\( (-?\d+) (-?\d+) \)", text)
if not anchor:
    sys.exit("no spare group 0_0")
text, count = re.subn(r"(- spare_3_3_\w+ \S+ (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)",
                      rf"\g<1>( {anchor.group(1)} {anchor.group(2)} )", text)
if count == 0:
    sys.exit("no spare group 3_3")
layout.write_text(text)
print(f"moved {count} cells of spare group 3_3 onto group 0_0")
