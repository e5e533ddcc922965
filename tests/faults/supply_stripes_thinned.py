# deliberate test bug: the VDD ring and stripes on TopMetal1 and TopMetal2 are drawn a four-hundredth as wide
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.def")
text = layout.read_text()
start = text.index("\n    - VDD ", text.index("\nSPECIALNETS "))
end = text.index("\n    - ", start + 1)


def thin(match):
    return f"{match.group(1)} {max(2, int(match.group(2)) // 800 * 2)} + SHAPE {match.group(3)}"


net, count = re.subn(r"((?:ROUTED|NEW) TopMetal[12]) ([1-9]\d+) \+ SHAPE (STRIPE|RING)", thin, text[start:end])
if count == 0:
    sys.exit("no VDD stripes on TopMetal1 or TopMetal2")
layout.write_text(text[:start] + net + text[end:])
print(f"thinned {count} VDD wires on TopMetal1 and TopMetal2")
