# deliberate test bug: a buffer goes between buffer bank 0's A_DOUT[6] and its read register
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.def")
text = layout.read_text()
net = re.search(r"^    - (\S+) ((?:\( \S+ \S+ \) )*?)\( u_core\.g_buffer_sram\\\[0\\\]\.u_sram\.u_macro A_DOUT\[6\] \)"
                r"((?: \( \S+ \S+ \))*)", text, re.M)
if not net:
    sys.exit("no net on bank 0's A_DOUT[6]")
pins = re.findall(r"\( (\S+) (\S+) \)", net.group(2) + net.group(3))
register = next(((c, p) for c, p in pins if p == "D"), None)
if register is None:
    sys.exit("no read register on bank 0's A_DOUT[6]")
place = re.search(rf"- {re.escape(register[0])} \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)

# the register's pin moves to a new net behind the buffer
start, end = net.span(0)
statement = text[start:end].replace(f" ( {register[0]} D )", "") + " ( fault_read_buffer A )"
text = text[:start] + statement + text[end:]
text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)
text = text.replace("\nEND NETS", f"\n    - fault_read_buffer_out ( fault_read_buffer X ) ( {register[0]} D ) + USE SIGNAL ;\nEND NETS", 1)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)
text = text.replace("\nEND COMPONENTS",
                    f"\n    - fault_read_buffer sg13g2_buf_1 + PLACED ( {place.group(1)} {place.group(2)} ) N ;\nEND COMPONENTS", 1)
layout.write_text(text)
print(f"buffered {net.group(1)} in front of {register[0]}")
