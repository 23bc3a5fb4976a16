"""Picture of a placed or routed design with each cell coloured by its region or group."""

import re
import struct
import sys
import zlib

COLOURS = {
    "patterns": (230, 80, 60),
    "intervals": (70, 130, 230),
    "intervals_west": (120, 170, 250),
    "capture": (60, 180, 90),
    "readout": (230, 200, 50),
    "lanes": (180, 90, 200),
    "checker": (240, 140, 200),
    "registers": (150, 100, 60),
    "macros": (140, 140, 140),
}
OTHER = (70, 70, 70)
MACRO = (25, 25, 35)
BACKGROUND = (10, 10, 15)


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.lstrip().startswith("- "):
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                cells.append((name, match.group(2), float(match.group(3)) / units, float(match.group(4)) / units))
    if die is None:
        sys.exit("region picture: no DIEAREA in " + path)
    return die, cells


def read_groups(path):
    regions = {}
    boxes = []
    for line in open(path):
        words = line.split()
        if words[0] == "cell":
            regions[words[2].replace("\\", "")] = words[1]
        elif words[0] == "box":
            boxes.append((words[1], [float(value) for value in words[2:6]]))
        else:
            sys.exit("region picture: unparsed line: " + line.strip())
    return regions, boxes


def colour_of(region):
    if region.startswith("intervals_") and region != "intervals_west":
        return COLOURS["intervals"]
    return COLOURS.get(region, OTHER)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: region_picture.py DEF GROUPS PNG LEF...")
    def_path, groups_path, png_path = sys.argv[1:4]
    sizes = cell_sizes(sys.argv[4:])
    die, cells = read_def(def_path)
    regions, boxes = read_groups(groups_path)
    width = 1200
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        px0 = max(0, int((x0 - die[0]) * scale))
        px1 = min(width - 1, int((x1 - die[0]) * scale))
        py0 = max(0, int((die[3] - y1) * scale))
        py1 = min(height - 1, int((die[3] - y0) * scale))
        for row in range(py0, py1 + 1):
            start = (row * width + px0) * 3
            pixels[start:start + (px1 - px0 + 1) * 3] = bytes(colour) * (px1 - px0 + 1)

    missing = 0
    for name, master, x, y in cells:
        if master not in sizes:
            missing += 1
            continue
        cell_width, cell_height = sizes[master]
        if master.startswith("sky130_sram"):
            fill(x, y, x + cell_width, y + cell_height, MACRO)
        elif "tapvpwrvgnd" in master or "decap" in master or "fill" in master:
            continue
        else:
            fill(x, y, x + cell_width, y + cell_height, colour_of(regions.get(name, "")))
    if missing:
        sys.exit("region picture: %d cells of masters missing from the LEF files" % missing)

    for region, (x0, y0, x1, y1) in boxes:
        outline = (255, 255, 255)
        fill(x0, y0, x1, y0 + 1.5 / scale, outline)
        fill(x0, y1 - 1.5 / scale, x1, y1, outline)
        fill(x0, y0, x0 + 1.5 / scale, y1, outline)
        fill(x1 - 1.5 / scale, y0, x1, y1, outline)
    write_png(png_path, width, height, pixels)
    print("region picture: %d cells, %d with a region or group, %d region boxes" %
          (len(cells), sum(1 for name, _, _, _ in cells if name in regions), len(boxes)))


if __name__ == "__main__":
    main()
