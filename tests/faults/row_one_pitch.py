# deliberate test bug: the pads of one row stand at a single pitch between the corner cells, which moves
# adc_lo[11] into the east half of the south edge and the clk_core pad over the high-gain tables
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1])
edge = sys.argv[2]
text = layout.read_text()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1)) / dbu

# seal ring, bond pads and corner cell at each end of a row
row_end = 320.0

pads = [(int(x), int(y), name) for name, x, y in
        re.findall(r"^    - (u_pad_\S+) sg13g2_IOPad\S+ \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)]
depth = {"south": min(y for _, y, _ in pads), "north": max(y for _, y, _ in pads)}[edge]
row = sorted((x, name) for x, y, name in pads if y == depth)
if not row:
    sys.exit(f"no pads on the {edge} edge")
pitch = (die - 2 * row_end) / len(row)

ports = {}
for index, (x, name) in enumerate(row):
    shift = (round(row_end + (index + 0.5) * pitch) - 40) * dbu - x
    bond = re.search(rf"^    - IO_BOND_{name} \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)
    if bond is None:
        sys.exit(f"no bond pad for {name}")
    bond_x, bond_y = int(bond.group(1)), int(bond.group(2))
    text = re.sub(rf"^(    - {name} \S+ \+ FIXED \( )-?\d+", lambda m: f"{m.group(1)}{x + shift}", text, count=1, flags=re.M)
    text = re.sub(rf"^(    - IO_BOND_{name} \S+ \+ FIXED \( )-?\d+", lambda m: f"{m.group(1)}{bond_x + shift}",
                  text, count=1, flags=re.M)
    # the ports stand at the bond pad's centre
    centre = (bond_x + 35 * dbu, bond_y + 35 * dbu)
    ports[centre] = (centre[0] + shift, centre[1])

start, end = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M).span()
pins = re.sub(r"\+ FIXED \( (-?\d+) (-?\d+) \)",
              lambda m: "+ FIXED ( {} {} )".format(*ports.get((int(m.group(1)), int(m.group(2))), map(int, m.groups()))),
              text[start:end])
text = text[:start] + pins + text[end:]
layout.write_text(text)
print(f"{len(row)} pads of the {edge} edge at one pitch of {pitch:.1f} um")
