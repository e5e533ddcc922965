# deliberate test bug: the first flop of chain 1 is listed first in chain 2
import re
import sys
from pathlib import Path

chains = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/scan_chains.txt")

lines = chains.read_text().splitlines()
first = lines.index(next(line for line in lines if line.startswith("chain 1:")))
second = lines.index(next(line for line in lines if line.startswith("chain 2:")))
victim = lines[first + 1]
if not victim.startswith("  "):
    sys.exit(f"no flop at the start of chain 1: {victim}")
lines.insert(second + 1, victim)
del lines[first + 1]

for number, change in ((first, -1), (second - 1, 1)):
    count = int(re.search(r"(\d+) flops", lines[number]).group(1))
    lines[number] = lines[number].replace(f"{count} flops", f"{count + change} flops")

chains.write_text("\n".join(lines) + "\n")
print(f"moved {victim.strip()} from the start of chain 1 to the start of chain 2")
