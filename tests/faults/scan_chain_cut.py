# deliberate test bug: the scan input of a flop in the middle of chain 3 is tied low
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.v")
chains = Path(sys.argv[2] if len(sys.argv) > 2 else "build/flow/scan_chains.txt")

flops = chains.read_text().split("chain 3:")[1].split("chain 4:")[0].splitlines()[1:]
victim = flops[len(flops) // 2].strip().replace("\\", "")
text = netlist.read_text()
start = text.index("\\" + victim + " ")
end = text.index(");", start)
cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"no scan input on {victim}")
netlist.write_text(text[:start] + cell + text[end:])
print(f"tied the scan input of {victim} low")
