# deliberate test bug: the port_valid pad's core input is left unconnected
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.v")
text = netlist.read_text()
text, count = re.subn(r"(u_pad_port_valid\s*\(\s*\.c2p\()[^()]*\)", r"\1)", text)
if count != 1:
    sys.exit("no port_valid pad")
netlist.write_text(text)
print("left the core input of u_pad_port_valid unconnected")
