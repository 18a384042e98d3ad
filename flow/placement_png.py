"""Small PNG of a placed design, one colour per top-level instance, or its density from the placement SVG."""
import json
import re
import struct
import sys
import zlib

from unit_utilization import scope_of

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
    (170, 110, 40), (255, 250, 200), (128, 0, 0), (170, 255, 195), (128, 128, 0), (255, 215, 180),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/(\S+)")
SCALE = 4


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


USED = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)"[^>]*fill="#FF8080"')
TILE = 50.0


def main_svg(svg, png):
    """Density of used bels per tile from nextpnr's --placed-svg, which names no cells."""
    counts = {}
    with open(svg) as f:
        for line in f:
            match = USED.search(line)
            if match:
                key = (int(float(match.group(1)) // TILE), int(float(match.group(2)) // TILE))
                counts[key] = counts.get(key, 0) + 1
    if not counts:
        sys.exit("no used bels in the picture")
    full = max(counts.values())
    width = (max(x for x, _ in counts) + 2) * SCALE
    height = (max(y for _, y in counts) + 2) * SCALE
    pixels = [[(24, 24, 24)] * width for _ in range(height)]
    for (x, y), n in counts.items():
        level = n / full
        rgb = (int(60 + 195 * level), int(60 + 60 * (1 - level)), 60)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    write_png(png, pixels, width, height)
    print(f"{len(counts)} tiles with used bels, at most {full} per tile")


def main():
    if sys.argv[1] == "--svg":
        main_svg(sys.argv[2], sys.argv[3])
        return
    routed, png = sys.argv[1], sys.argv[2]
    design = json.load(open(routed))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top") or len(design["modules"]) == 1)
    cells = top["cells"]
    placed = []
    heads = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel) if bel else None
        if not match:
            continue
        head = scope_of(name)
        heads[head] = heads.get(head, 0) + 1
        placed.append((int(match.group(1)), int(match.group(2)), head))
    if not placed:
        sys.exit("no placed cells in the netlist")
    units = sorted(h for h, n in heads.items() if h != "(top level)" and n >= 2000)
    colour = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}
    width = (max(x for x, _, _ in placed) + 2) * SCALE
    height = (max(y for _, y, _ in placed) + 2) * SCALE
    pixels = [[(24, 24, 24)] * width for _ in range(height)]
    for x, y, head in placed:
        rgb = colour.get(head, (110, 110, 110))
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    write_png(png, pixels, width, height)
    for unit in units:
        print(f"{unit}: rgb{colour[unit]} {heads[unit]} cells")


if __name__ == "__main__":
    main()
