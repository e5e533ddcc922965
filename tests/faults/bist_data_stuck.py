# deliberate test bug: one BIST data bit of the third range-walk table is tied low
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.v")
text = netlist.read_text()
start = text.index("\\u_core.g_table_sram[2].u_sram.u_macro ")
end = text.index(");", start)
cell, count = re.subn(r"(\.A_BIST_DIN\(\{)[^,}]*", r"\g<1>1'b0", text[start:end], count=1)
if count != 1:
    sys.exit("no A_BIST_DIN on the third table")
netlist.write_text(text[:start] + cell + text[end:])
print("tied A_BIST_DIN[15] of u_core.g_table_sram[2].u_sram.u_macro low")
