# deliberate test bug: the decap cells are replaced by fill cells
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.def")
text, count = re.subn(r" sg13g2_decap_(\d+) ", r" sg13g2_fill_\1 ", layout.read_text())
if count == 0:
    sys.exit("no decap cells")
layout.write_text(text)
print(f"replaced {count} decap cells by fill cells")
