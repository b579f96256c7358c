import re
import struct
import sys
import zlib

import numpy

MACROS = ("pfp_tile", "fakeram_256x128", "fakeregfile_64x64")
SUPPLY = 0.70
HEIGHT = 560
GAP = 6


def fail(message):
    print(f"IR MAP FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# INPUTS
def drops(path, rail):
    lines = read_text(path).splitlines()
    points = []

    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 6:
            fail(f"cannot read line '{line}' of {path}")
        volts = float(fields[5])
        points.append((fields[0].replace("\\", ""), float(fields[3]), float(fields[4]),
                       SUPPLY - volts if rail == "VDD" else volts))

    if not points:
        fail(f"{path} holds no voltages")
    return points


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def macro_boxes(def_file, sizes):
    text = read_text(def_file)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{def_file} has no units or die area")

    scale = float(units.group(1))
    boxes = {}
    pattern = r"- (\S+) (%s) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)" % "|".join(MACROS)

    for name, master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        boxes[name.replace("\\", "")] = (left, bottom, left + width, bottom + height)

    if not any(name.startswith("u_tile") for name in boxes):
        fail(f"{def_file} places no pfp_tile")
    return boxes, [int(value) / scale for value in die.groups()]


def bumps(path):
    centres = {"VDD": set(), "VSS": set()}
    rail = None

    for line in read_text(path).splitlines():
        start = re.match(r"sources\.(\w+) = \[", line)
        point = re.match(r'\s*\["M9", ([\d.]+), ([\d.]+)\]', line)
        if start:
            rail = start.group(1)
        elif point and rail in centres:
            # Feed points lie under a 16 um pad on the 50 um bump grid from (25, 25).
            x, y = (25 + 50 * round((float(value) - 25) / 50) for value in point.groups())
            centres[rail].add((x, y))

    if not centres["VDD"] or not centres["VSS"]:
        fail(f"{path} gives no feed points for VDD or VSS")
    return centres


# DRAWING
def colour(values, peak):
    stops = numpy.array([[20, 30, 110], [30, 140, 220], [60, 200, 120], [240, 220, 40], [220, 30, 30]], float)
    position = numpy.clip(values / peak, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def panel(points, boxes, centres, die, scale, peak):
    width = int(round(die[2] * scale))
    grid = numpy.full((HEIGHT, width), numpy.nan)
    macro_drop = {name: drop for name, x, y, drop in points if name in boxes}

    # Each macro takes the drop at its supply pins, each pixel the worst cell.
    for name, (left, bottom, right, top) in boxes.items():
        if name not in macro_drop:
            fail(f"no voltage for macro {name}")
        grid[pixel_rows(top, scale):pixel_rows(bottom, scale), int(left * scale):int(right * scale)] = macro_drop[name]

    for name, x, y, drop in points:
        if name not in boxes:
            row, column = min(HEIGHT - 1, pixel_rows(y, scale)), min(width - 1, int(x * scale))
            if not drop <= grid[row, column]:
                grid[row, column] = drop

    image = colour(numpy.nan_to_num(grid), peak)
    image[numpy.isnan(grid)] = (70, 70, 70)

    for left, bottom, right, top in boxes.values():
        outline(image, left, bottom, right, top, scale, (255, 255, 255))

    for x, y in centres:
        outline(image, x - 8, y - 8, x + 8, y + 8, scale, (0, 0, 0))

    worst = max(points, key=lambda point: point[3])
    row, column = min(HEIGHT - 1, pixel_rows(worst[2], scale)), min(width - 1, int(worst[1] * scale))
    for offset in range(-6, 7):
        for r, c in ((row + offset, column), (row, column + offset)):
            if 0 <= r < HEIGHT and 0 <= c < width:
                image[r, c] = (255, 255, 255)
    return image, worst


def pixel_rows(y, scale):
    return int(round(HEIGHT - y * scale))


def outline(image, left, bottom, right, top, scale, rgb):
    height, width = image.shape[:2]
    r0, r1 = max(0, pixel_rows(top, scale)), min(height - 1, pixel_rows(bottom, scale) - 1)
    c0, c1 = max(0, int(left * scale)), min(width - 1, int(right * scale) - 1)
    if r0 <= r1 and c0 <= c1:
        image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = rgb
        image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = rgb


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 6:
        fail("usage: ir_map.py IR_FOLDER DEF BUMPS_TOML IMAGE LEF...")

    ir_folder, def_file, bump_file, image_file = sys.argv[1:5]
    boxes, die = macro_boxes(def_file, macro_sizes(sys.argv[5:]))
    centres = bumps(bump_file)
    rails = {rail: drops(f"{ir_folder}/{rail}.voltage.csv", rail) for rail in ("VDD", "VSS")}

    # Both rails share one colour scale from zero to the worse peak.
    scale = HEIGHT / die[3]
    peak = max(point[3] for points in rails.values() for point in points)
    panels = []

    for rail, points in rails.items():
        image, worst = panel(points, boxes, centres[rail], die, scale, peak)
        panels.append(image)
        print(f"IR MAP {rail}: worst {worst[3] * 1e3:.2f} mV at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f})")

    bar = colour(numpy.linspace(peak, 0, HEIGHT)[:, None].repeat(10, axis=1), peak)
    gap = numpy.full((HEIGHT, GAP, 3), 255, numpy.uint8)
    write_png(image_file, numpy.concatenate([panels[0], gap, panels[1], gap, bar], axis=1))
    print(f"IR MAP written to {image_file}: VDD left, VSS right, scale 0 to {peak * 1e3:.2f} mV")


main()
