# deliberate test bug: the slow view gives port_data[6] its data 0.2 ns early
import re
import sys
from pathlib import Path

view = Path(sys.argv[1] if len(sys.argv) > 1 else "build/handoff/muslin_chip_slow_1p08V_125C.lib")
text = view.read_text()
start = text.index('pin("port_data[6]")')
end = text.index("\n    pin(", start)


def earlier(match):
    values = re.sub(r"-?\d+\.\d+", lambda number: "%.5f" % (float(number.group()) - 0.2), match.group(2))
    return match.group(1) + values


block, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", earlier, text[start:end])
if count == 0:
    sys.exit("no delay table on port_data[6]")
view.write_text(text[:start] + block + text[end:])
print(f"moved {count} delay tables of port_data[6] 0.2 ns earlier")
