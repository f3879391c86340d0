#!/usr/bin/env python3
# Drop maps of the top and of each lane copy in its place, from the results of scripts/ir_drop.tcl
import argparse
import csv
import hashlib
import math
import struct
import sys
import textwrap
import tomllib
import zlib
from pathlib import Path

TARGET_PCT = 3.0
SCALE = 1.25
MAP_WIDTH_PX = 780
MARGIN_PX = 10
BAR_HEIGHT_PX = 14
EMPTY = (200, 200, 200)
OUTLINE = (60, 60, 60)
OVER = (255, 0, 255)

# 3 x 5 glyphs for the colour bar's labels
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "5": ["111", "100", "111", "001", "111"],
    "%": ["101", "001", "010", "100", "101"],
}


def fail(message):
    sys.exit(f"FAIL  drop_maps: {message}")


def share_pct(level):
    """The level's share of the drop at the virus power, from its locked limits."""
    path = Path(f"signoff/{level}.limits.toml")
    try:
        return float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"no ir_drop_pct in {path}: {error}")


def read_result(folder):
    path = folder / "result.txt"
    if not path.is_file():
        fail(f"no {path}; the drop analysis did not finish")
    result = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        result[key] = value
    for key in ("database", "power", "supply", "VDD", "VSS"):
        if key not in result:
            fail(f"{path} has no {key}")
    result["supply"] = float(result["supply"])
    return result


def read_outline(folder):
    path = folder / "outline.csv"
    if not path.is_file():
        fail(f"no {path}")
    outline = {}
    for row in csv.reader(path.open()):
        name, orient, *box = row
        outline[name] = (orient, *map(float, box))
    if "die" not in outline:
        fail(f"{path} has no die")
    return outline


def read_drops(folder, net, supply):
    """Drop at each cell's supply pin in mV: (instance, x, y, drop)."""
    path = folder / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"no {path}")
    pins = []
    with path.open() as file:
        rows = csv.reader(file)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unknown header")
        for row in rows:
            if len(row) != 6:
                fail(f"{path}: unparsed line {row}")
            voltage = float(row[5])
            drop = supply - voltage if net == "VDD" else voltage
            pins.append((row[0], float(row[3]), float(row[4]), 1e3 * drop))
    if not pins:
        fail(f"{path} has no pins")
    return pins


def place(orient, box, die, x, y):
    """A point of the lane's own layout, in the top's coordinates for a copy at box."""
    x_low, y_low, x_high, y_high = box
    local_x = x - die[0]
    local_y = y - die[1]
    width = die[2] - die[0]
    height = die[3] - die[1]
    if orient == "R0":
        return x_low + local_x, y_low + local_y
    if orient == "MX":
        return x_low + local_x, y_low + height - local_y
    if orient == "MY":
        return x_low + width - local_x, y_low + local_y
    if orient == "R180":
        return x_low + width - local_x, y_low + height - local_y
    fail(f"lane orientation {orient} is not handled")


def colour(fraction):
    """Blue through cyan, green and yellow to red."""
    stops = [(0.0, (20, 30, 140)), (0.25, (0, 160, 230)), (0.5, (40, 190, 60)),
             (0.75, (250, 220, 0)), (1.0, (200, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, size=2):
    x = left
    for char in text:
        for row, bits in enumerate(GLYPHS[char]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            pixels[top + row * size + dy][x + column * size + dx] = (0, 0, 0)
        x += 4 * size


def draw_map(path, area, points, boxes, full_mv, worst):
    """Worst drop in each bin of the area, boxes filled with their own drop, and a colour bar.

    points are (x, y, drop_mv); boxes are (x_low, y_low, x_high, y_high, drop_mv) drawn under them.
    """
    x_low, y_low, x_high, y_high = area
    nominal_um = 1.08 if x_high - x_low < 150 else 2.16
    columns = math.ceil((x_high - x_low) / nominal_um)
    rows = math.ceil((y_high - y_low) / nominal_um)
    bin_um = (x_high - x_low) / columns
    bin_y_um = (y_high - y_low) / rows
    scale = max(1, round(MAP_WIDTH_PX / columns))
    bins = [[None] * columns for _ in range(rows)]

    def index(x, y):
        column = min(columns - 1, max(0, int((x - x_low) / bin_um)))
        row = min(rows - 1, max(0, int((y_high - y) / bin_y_um)))
        return row, column

    for box_x_low, box_y_low, box_x_high, box_y_high, drop in boxes:
        top_row, left = index(box_x_low, box_y_high)
        bottom_row, right = index(box_x_high, box_y_low)
        for row in range(top_row, bottom_row + 1):
            for column in range(left, right + 1):
                bins[row][column] = drop
    for x, y, drop in points:
        row, column = index(x, y)
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop

    width = columns * scale + 2 * MARGIN_PX
    height = rows * scale + 3 * MARGIN_PX + BAR_HEIGHT_PX + 12
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            drop = bins[row][column]
            if drop is None:
                rgb = EMPTY
            elif drop > full_mv:
                rgb = OVER
            else:
                rgb = colour(drop / full_mv)
            for dy in range(scale):
                line = pixels[MARGIN_PX + row * scale + dy]
                for dx in range(scale):
                    line[MARGIN_PX + column * scale + dx] = rgb

    # Macro outlines
    for box_x_low, box_y_low, box_x_high, box_y_high, _ in boxes:
        top_row, left = index(box_x_low, box_y_high)
        bottom_row, right = index(box_x_high, box_y_low)
        x0, x1 = MARGIN_PX + left * scale, MARGIN_PX + (right + 1) * scale - 1
        y0, y1 = MARGIN_PX + top_row * scale, MARGIN_PX + (bottom_row + 1) * scale - 1
        for x in range(x0, x1 + 1):
            pixels[y0][x] = pixels[y1][x] = OUTLINE
        for y in range(y0, y1 + 1):
            pixels[y][x0] = pixels[y][x1] = OUTLINE

    # Worst point
    row, column = index(worst[0], worst[1])
    centre_x = MARGIN_PX + column * scale + scale // 2
    centre_y = MARGIN_PX + row * scale + scale // 2
    for offset in range(-8, 9):
        for x, y in ((centre_x + offset, centre_y), (centre_x, centre_y + offset)):
            if MARGIN_PX <= x < width - MARGIN_PX and MARGIN_PX <= y < MARGIN_PX + rows * scale:
                pixels[y][x] = (0, 0, 0) if abs(offset) > 2 else (255, 255, 255)

    # Colour bar from 0 to the target, magenta beyond it
    bar_top = MARGIN_PX * 2 + rows * scale
    bar_width = columns * scale - 40
    for x in range(bar_width):
        rgb = colour(x / (bar_width - 1))
        for y in range(BAR_HEIGHT_PX):
            pixels[bar_top + y][MARGIN_PX + x] = rgb
    for x in range(bar_width + 8, columns * scale):
        for y in range(BAR_HEIGHT_PX):
            pixels[bar_top + y][MARGIN_PX + x] = OVER
    for step in range(7):
        x = MARGIN_PX + round(step / 6 * (bar_width - 1))
        for y in range(BAR_HEIGHT_PX + 3):
            pixels[bar_top + y][x] = (0, 0, 0)
        label = f"{step * TARGET_PCT / 6:g}" + ("%" if step == 6 else "")
        left = min(max(MARGIN_PX, x - 4 * len(label)), width - MARGIN_PX - 8 * len(label))
        draw_text(pixels, label, left, bar_top + BAR_HEIGHT_PX + 4)
    write_png(path, pixels)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--lane", type=Path, required=True, help="drop analysis folder of fbc_lane")
parser.add_argument("--top", type=Path, required=True, help="drop analysis folder of fbc_top")
parser.add_argument("--run", required=True, help="run of the top database, as in runs/runs.rst")
parser.add_argument("--lane-run", required=True, help="run of the lane database")
parser.add_argument("--images", type=Path, required=True)
parser.add_argument("--table", type=Path, required=True)
args = parser.parse_args()

lane_result = read_result(args.lane)
top_result = read_result(args.top)
supply = top_result["supply"]
if lane_result["supply"] != supply:
    fail("the lane and the top were analysed at different supplies")
lane_outline = read_outline(args.lane)
top_outline = read_outline(args.top)
lane_die = lane_outline["die"][1:]
lanes = {name: value for name, value in top_outline.items() if name.startswith("u_lane_")}
if len(lanes) != 8:
    fail(f"{args.top}/outline.csv has {len(lanes)} lanes, not 8")
for name, (orient, *box) in lanes.items():
    if abs((box[2] - box[0]) - (lane_die[2] - lane_die[0])) > 0.01 \
            and abs((box[2] - box[0]) - (lane_die[3] - lane_die[1])) > 0.01:
        fail(f"{name} is {box[2] - box[0]:.3f} um wide, the lane's layout {lane_die[2] - lane_die[0]:.3f} um")

full_mv = TARGET_PCT / 100 * supply * 1e3
lane_limit_pct = SCALE * share_pct("fbc_lane")
top_limit_pct = SCALE * share_pct("fbc_top")
args.images.mkdir(parents=True, exist_ok=True)
rows = []
for net in ("VDD", "VSS"):
    top_pins = read_drops(args.top, net, supply)
    lane_pins = read_drops(args.lane, net, supply)
    macro_drop = {name: drop for name, _, _, drop in top_pins if name in top_outline}
    missing = [name for name in top_outline if name != "die" and name not in macro_drop]
    if missing:
        fail(f"{args.top}/{net}.voltage.csv has no pin of {', '.join(missing)}")

    # The top: its own cells, and each macro filled with the drop at its pins
    boxes = [(*box, macro_drop[name]) for name, (_, *box) in top_outline.items() if name != "die"]
    points = [(x, y, drop) for name, x, y, drop in top_pins if name not in top_outline]
    worst = max(top_pins, key=lambda pin: pin[3])
    image = args.images / f"drop_{args.run}_{net}_top.png"
    draw_map(image, top_outline["die"][1:], points, boxes, full_mv, worst[1:3])
    rows.append(("fbc_top", net, worst, top_limit_pct, image))

    # Each lane copy: the lane's own drop on top of the top's drop at that copy's pins
    lane_worst = max(lane_pins, key=lambda pin: pin[3])
    for name in sorted(lanes):
        orient, *box = lanes[name]
        offset = macro_drop[name]
        points = [(*place(orient, box, lane_die, x, y), drop + offset) for _, x, y, drop in lane_pins]
        worst = (lane_worst[0], *place(orient, box, lane_die, lane_worst[1], lane_worst[2]), lane_worst[3] + offset)
        image = args.images / f"drop_{args.run}_{net}_{name}.png"
        draw_map(image, box, points, [], full_mv, worst[1:3])
        rows.append((f"{name} ({orient})", net, worst, TARGET_PCT, image, offset, lane_worst[3]))

# Table
def simple_table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for cells in body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    return lines + [rule]


maps = []
for row in rows:
    name, net, (pin, x, y, drop), limit, image = row[:5]
    maps.append((name, net, f"{drop:.2f}", f"{100 * drop / (supply * 1e3):.3f}", f"{limit:.3f}",
                 f"{x:.2f}, {y:.2f}", pin, f"``{image.name}``"))
table = args.table
def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


databases = [(level, run, result) for level, run, result in
             (("fbc_lane", args.lane_run, lane_result), ("fbc_top", args.run, top_result))]
summary = []
for net in ("VDD", "VSS"):
    name, _, (pin, x, y, drop), *_ = max((row for row in rows if row[1] == net), key=lambda row: row[2][3])
    summary.append(f"{drop:.2f} mV ({100 * drop / (supply * 1e3):.3f}%) on {net}, in {name.split()[0]} at "
                   f"{pin} ({x:.2f}, {y:.2f})")
lines = [
    f".. Generated by scripts/drop_maps.py from {args.lane} and {args.top}; do not edit.",
    "",
    f"Static drop maps, run {args.run}",
    "=" * len(f"Static drop maps, run {args.run}"),
    "",
    *paragraph(f"These are the static drop maps of run {args.run}, made by ``make drop-maps DROP_RUN={args.run} "
               f"DROP_LANE_RUN={args.lane_run}`` with ``scripts/ir_drop.tcl``. Every cell draws 1.25 times its "
               f"power in sign-off's power-virus run, each lane copy 1.25 times the lane's own virus power and "
               f"the header SRAM 1.25 times its Liberty power plus the limits' macro_mw, as sign-off counts it "
               f"(4 mW at least). Currents and percentages are taken at the typical corner's "
               f"{supply:.2f} V. The top is fed at the bump points of ``signoff/fbc_top.bumps.toml`` and a "
               f"lane over its M6 pins."),
    *paragraph("Each lane copy's map adds the lane's own drop to the top's drop at that copy's pins, since the "
               "analysis joins a macro's pins into one node. In the top's map each macro is filled with the "
               "drop at its pins. A bin shows the worst pin in it, the cross marks the worst pin of the map, "
               f"and the colour runs from 0 to the {TARGET_PCT:g}% target ({full_mv:.1f} mV), magenta beyond it. "
               f"The images are in ``{args.images}``."),
    *simple_table(("level", "database", "run", "sha256", "power"),
                  [(level, f"``{result['database']}``", run, f"``{sha256(result['database'])[:16]}``",
                    f"``{result['power']}``") for level, run, result in databases]),
    "",
    *paragraph(f"The worst figures are {summary[0]}, and {summary[1]}. The lane alone reads "
               f"{float(lane_result['VDD']):.2f} mV on VDD and {float(lane_result['VSS']):.2f} mV on VSS, "
               f"against its {lane_limit_pct:.3f}% ({lane_limit_pct / 100 * supply * 1e3:.2f} mV). The limit of the "
               f"top's map is its share, {top_limit_pct:.3f}%, and that of a lane copy the "
               f"{TARGET_PCT:g}% target."),
    *simple_table(("map", "rail", "worst mV", "worst %", "limit %", "at x, y (um)", "worst pin", "image"), maps),
]
table.parent.mkdir(parents=True, exist_ok=True)
table.write_text("\n".join(lines) + "\n")

for name, net, (pin, x, y, drop), limit, image, *_ in rows:
    percent = 100 * drop / (supply * 1e3)
    over = ", over the limit" if percent > limit else ""
    print(f"drop map {name} {net}: worst {drop:.2f} mV ({percent:.3f}%) at ({x:.2f}, {y:.2f}), {pin}, "
          f"limit {limit:.3f}%{over}: {image}")
print(f"table {table}")
