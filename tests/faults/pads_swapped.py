# deliberate test bug: port_data[0] and port_data[1] trade places, pad cells, bond pads and ports alike
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.def")
text = layout.read_text()
first, second = "port_data_0", "port_data_1"
patterns = [
    r"(- u_pad_{} \S+ \+ (?:FIXED|PLACED|FIRM) )(\( -?\d+ -?\d+ \))",
    r"(- IO_BOND_u_pad_{} \S+ \+ (?:FIXED|PLACED|FIRM) )(\( -?\d+ -?\d+ \))",
    r"(- port_data\[{}\] \+ NET .*?\+ (?:FIXED|PLACED|FIRM) )(\( -?\d+ -?\d+ \))",
]
swapped = 0
for pattern in patterns:
    keys = (first, second) if "u_pad" in pattern else (first[-1], second[-1])
    matches = [re.search(pattern.format(key), text, re.S) for key in keys]
    if not all(matches):
        continue
    (a, b) = matches
    places = {a.start(2): (a.end(2), b.group(2)), b.start(2): (b.end(2), a.group(2))}
    for start in sorted(places, reverse=True):
        end, value = places[start]
        text = text[:start] + value + text[end:]
    swapped += 1
if swapped < 2:
    sys.exit(f"pads {first} and {second} not found")
layout.write_text(text)
print(f"swapped {first} and {second} in {swapped} sections")
