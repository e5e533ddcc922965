# deliberate test bug: every root clock gate is enabled for good, so no branch stops in idle
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.v")
text = netlist.read_text()
text, count = re.subn(r"(\\u_core\.u_clock_reset\.u_gate_\w+\.u_cell\s+\(\.GATE\()[^()]*\)", r"\g<1>1'b1)", text)
if count == 0:
    sys.exit("no root clock gate")
netlist.write_text(text)
print(f"tied the enable of {count} root clock gates high")
