# deliberate test bug: every buffer of the clock trees is replaced by a delay cell
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.def")
text = layout.read_text()

clock_cells = set()
for net in re.findall(r"^    - \S+ (.*?);$", text.split("\nNETS ")[1], re.M | re.S):
    if "+ USE CLOCK" in net:
        clock_cells.update(re.findall(r"\( (\S+) \S+ \)", net))

swapped = 0


def swap(match):
    global swapped
    if match.group(1) in clock_cells:
        swapped += 1
        return f"- {match.group(1)} sg13g2_dlygate4sd3_1 "
    return match.group(0)


text = re.sub(r"- (\S+) sg13g2_buf_\d+ ", swap, text)
if swapped == 0:
    sys.exit("no buffer on a clock net")
layout.write_text(text)
print(f"replaced {swapped} clock buffers by delay cells")
