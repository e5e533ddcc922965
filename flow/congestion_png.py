import argparse
import struct
import sys
import zlib

# usage over capacity, from empty to full; above full is drawn apart
RAMP = [
    (0.0, (20, 30, 90)),
    (0.4, (40, 140, 200)),
    (0.6, (80, 200, 120)),
    (0.8, (240, 220, 60)),
    (0.9, (245, 140, 40)),
    (1.0, (200, 30, 30)),
]
OVER = (255, 0, 255)
MACRO = (150, 150, 150)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

GLYPHS = {
    " ": ["00000"] * 7,
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    ">": ["10000", "01000", "00100", "00010", "00100", "01000", "10000"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
}


def read_map(path):
    grid = {}
    macros = []
    source = None
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                source = line.strip()
            elif fields[0] == "die":
                continue
            elif fields[0] == "core":
                core = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([float(value) for value in fields[2:6]])
            elif fields[0] == "gridx":
                columns = [float(value) for value in fields[1:]]
            elif fields[0] == "gridy":
                rows = [float(value) for value in fields[1:]]
            elif fields[0] == "row":
                cells = [tuple(int(part) for part in cell.split("/")) for cell in fields[3:]]
                grid.setdefault(fields[1], {})[int(fields[2])] = cells
            else:
                sys.exit(f"congestion: line not understood in {path}: {line.strip()}")
    if source is None or not grid:
        sys.exit(f"congestion: {path} holds no map")
    return source, core, macros, columns, rows, grid


def colour(share):
    if share > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def box(self, x, y, width, height, rgb):
        for row in range(max(0, y), min(self.height, y + height)):
            left = max(0, x)
            right = min(self.width, x + width)
            if right > left:
                self.pixels[row][3 * left:3 * right] = bytes(rgb) * (right - left)

    def text(self, x, y, words, scale=2):
        for char in words:
            for row, bits in enumerate(GLYPHS[char]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * scale, y + row * scale, scale, scale, BLACK)
            x += 6 * scale

    def png(self, path, comments):
        raw = bytearray()
        previous = None
        for row in self.pixels:
            # a repeated row costs almost nothing under the Up filter
            if row == previous:
                raw += b"\x02" + bytes(len(row))
            else:
                raw += b"\x00" + row
            previous = row

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        text = b"".join(chunk(b"tEXt", key.encode() + b"\0" + value.encode()) for key, value in comments)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                      + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Heat map of global-route usage per gcell and layer.")
    parser.add_argument("--map", required=True, help="text written by flow/congestion_map.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"])
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    source, core, macros, columns, rows, grid = read_map(args.map)
    missing = [layer for layer in args.layers if layer not in grid]
    if missing:
        sys.exit(f"congestion: no usage for {' '.join(missing)} in {args.map}")

    # gcells whose centre lies in the core
    def centres(edges):
        return [(edges[index] + edges[index + 1]) / 2 for index in range(len(edges) - 1)]

    xs = [index for index, centre in enumerate(centres(columns)) if core[0] < centre < core[2]]
    ys = [index for index, centre in enumerate(centres(rows)) if core[1] < centre < core[3]]
    x_centres = centres(columns)
    y_centres = centres(rows)

    def in_macro(x, y):
        return any(box[0] <= x_centres[x] <= box[2] and box[1] <= y_centres[y] <= box[3] for box in macros)

    scale = args.scale
    panel_width = len(xs) * scale
    panel_height = len(ys) * scale
    margin = 12
    label = 22
    across = 2
    down = (len(args.layers) + across - 1) // across
    legend = 60
    canvas = Canvas(margin + across * (panel_width + margin),
                    margin + down * (label + panel_height + margin) + legend)

    for number, layer in enumerate(args.layers):
        left = margin + (number % across) * (panel_width + margin)
        top = margin + (number // across) * (label + panel_height + margin)
        canvas.text(left, top, layer.upper())
        top += label
        for row, y in enumerate(reversed(ys)):
            for column, x in enumerate(xs):
                capacity, usage = grid[layer][y][x]
                # an SRAM blocks its layers wholly, and full there says nothing of the wires
                if capacity == 0 or (usage >= capacity and in_macro(x, y)):
                    rgb = MACRO
                else:
                    rgb = colour(usage / capacity)
                canvas.box(left + column * scale, top + row * scale, scale, scale, rgb)

    # colour scale from 0 to 100%, then the marks for over capacity and for SRAMs
    top = canvas.height - legend + 4
    bar = min(400, canvas.width - 2 * margin - 200)
    for step in range(bar):
        canvas.box(margin + step, top, 1, 16, colour(step / (bar - 1)))
    for share in (0, 25, 50, 75, 100):
        x = margin + round(share / 100 * (bar - 1))
        canvas.box(x, top + 16, 1, 5, BLACK)
    canvas.text(margin, top + 26, "0%")
    canvas.text(margin + bar // 2 - 18, top + 26, "50%")
    canvas.text(margin + bar - 48, top + 26, "100%")
    canvas.box(margin + bar + 24, top, 16, 16, OVER)
    canvas.text(margin + bar + 46, top + 2, ">100%")
    canvas.box(margin + bar + 24, top + 26, 16, 16, MACRO)
    canvas.text(margin + bar + 46, top + 28, "SRAM")

    canvas.png(args.out, [("Comment", f"generated by flow/congestion_png.py from {args.map}"),
                          ("Source", source.lstrip("# "))])
    print(f"congestion: {len(xs)} x {len(ys)} core gcells, {' '.join(args.layers)}, "
          f"{canvas.width} x {canvas.height} px to {args.out}")


if __name__ == "__main__":
    main()
