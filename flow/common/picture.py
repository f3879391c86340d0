# Pictures of a level's database: placement by unit and row region, and the global route's congestion
import argparse
import collections
import math
import re

import numpy
import pya
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=("placement", "congestion"))
parser.add_argument("database")
parser.add_argument("png")
parser.add_argument("--run", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
die = block.getDieArea()
units_per_um = block.getDbUnitsPerMicron()

# Qt draws text only with a GUI application; the offscreen platform is enough
application = pya.QGuiApplication(["picture"])

# Colours
# Units of both levels keep fixed colours, so the merge stages stay the warm ones in every picture
UNIT_COLOURS = {
    "u_merge_0": "#e6194b", "u_merge_1": "#ff8c00", "u_merge_2": "#d62ad6", "u_merge_3": "#8b1a1a",
    "u_distributor": "#2ca02c", "u_out_stage": "#1f4fd0", "u_header": "#17b3c8", "u_core_regs": "#7a7a00",
    "u_axil_regs": "#006d6d", "u_clocks_resets": "#000080",
    "u_tile_buffer": "#1f77b4", "u_out_buffer": "#bcbd22", "u_match": "#d62728", "u_hash": "#ff7f0e",
    "u_predict": "#2ca02c", "u_token": "#e377c2", "u_pack": "#8c564b",
}
SPARE_COLOURS = ["#7f3fbf", "#3f7f3f", "#bf7f3f", "#3f3fbf", "#bf3f7f"]
OWN_LOGIC_COLOUR = "#5f4b8b"

# Cells the flow adds, by name, drawn in muted colours
FLOW_CELLS = [
    (re.compile(r"^hold\d"), "hold buffers", "#dcc3a1"),
    (re.compile(r"^(clkbuf|clkload|clock_pad|delaybuf)"), "clock tree", "#9dbfe3"),
    (re.compile(r"^(wire|load_slew|input|output|place|rebuffer|split)\d|^input_scan_in_"),
     "repair and port buffers", "#cfc6e0"),
    (re.compile(r"^bus_in_"), "input bus repeaters", "#a8d5a8"),
    (re.compile(r"^lane_scan_(in|out)_repeater"), "lane scan repeaters", "#e8b8c8"),
]
UNATTRIBUTED = ("gates of no unit", "#8a8a8a")
TAPS = ("taps and edge cells", "#c4c4c4")
FILL = ("fill and decap", "#ebebeb")

REGION_NAMES = {"strip": "strip", "spine": "spine", "north": "north channel", "west": "west column",
                "ram": "SRAM rows"}

TEXT = pya.QColor("#202020")
OUTLINE = pya.QColor("#303030")


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


def text_width(text_font, text):
    return pya.QFontMetrics(text_font).horizontalAdvance(text)


# Page layout
# The die fills the width less the margins; a wide die takes its legend below, a square one beside.
wide = die.dx() > 1.5 * die.dy()
legend_width = 0 if wide else 250
left, right, top = 44, (120 if wide else 16) + legend_width, 54
scale = (arguments.width - left - right) / die.dx()
die_bottom = top + die.dy() * scale
bottom_margin = 44


def px(x, y):
    return left + (x - die.xMin()) * scale, top + (die.yMax() - y) * scale


def pixel_rect(box):
    x0, y1 = px(box.xMin(), box.yMin())
    x1, y0 = px(box.xMax(), box.yMax())
    return pya.QRectF(x0, y0, x1 - x0, y1 - y0)


def cell_rect(box):
    x0, y1 = px(box.xMin(), box.yMin())
    x1, y0 = px(box.xMax(), box.yMax())
    column, row = int(round(x0)), int(round(y0))
    return pya.QRect(column, row, max(1, int(round(x1)) - column), max(1, int(round(y1)) - row))


def label(painter, text, x, y, text_font, rotate=False, anchor="centre", backdrop=True):
    painter.save()
    painter.translate(x, y)
    if rotate:
        painter.rotate(-90)
    painter.setFont(text_font)
    metrics = pya.QFontMetrics(text_font)
    width = metrics.horizontalAdvance(text)
    height = metrics.height()
    offset = {"centre": -width / 2, "left": 0, "right": -width}[anchor]
    if backdrop:
        painter.fillRect(pya.QRectF(offset - 3, -height / 2 - 1, width + 6, height + 2), pya.QColor(255, 255, 255, 215))
    painter.setPen(pya.QPen(TEXT))
    painter.drawText(pya.QPointF(offset, -height / 2 + metrics.ascent()), text)
    painter.restore()


# Row regions, named by the rows' prefix
row_boxes = collections.defaultdict(list)
rows_by_y = collections.defaultdict(list)
for row in block.getRows():
    prefix = row.getName().split("_")[0]
    box = row.getBBox()
    row_boxes[prefix].append(pya.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    rows_by_y[box.yMin()].append((box.xMin(), box.xMax(), REGION_NAMES.get(prefix, prefix)))
regions = {}
for prefix, boxes in row_boxes.items():
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    regions[REGION_NAMES.get(prefix, prefix)] = region.merged()


def region_of(inst):
    box = inst.getBBox()
    for x0, x1, name in rows_by_y.get(box.yMin(), []):
        if x0 <= box.xMin() < x1:
            return name
    return "off rows"


def draw_regions(painter):
    if len(regions) < 2:
        return
    pen = pya.QPen(pya.QColor("#101010"))
    pen.setWidthF(1.6)
    pen.setStyle(pya.Qt.DashLine)
    painter.setPen(pen)
    for region in regions.values():
        for polygon in region.each():
            for edge in polygon.each_edge():
                x0, y0 = px(edge.p1.x, edge.p1.y)
                x1, y1 = px(edge.p2.x, edge.p2.y)
                painter.drawLine(pya.QLineF(x0, y0, x1, y1))

    # Long regions are named in the east margin, tall ones inside, upright
    for name, region in regions.items():
        box = region.bbox()
        x, y = px(box.center().x, box.center().y)
        if box.width() >= box.height():
            label(painter, name, left + die.dx() * scale + 8, y, font(13, bold=True), anchor="left", backdrop=False)
        else:
            label(painter, name, x, y, font(11, bold=True), rotate=True)


def draw_macros(painter, shade):
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        rect = pixel_rect(inst.getBBox())
        width, height = rect.width, rect.height
        centre_x, centre_y = rect.left + width / 2, rect.top + height / 2
        if shade:
            painter.fillRect(rect, pya.QColor("#f3f4f7"))
        pen = pya.QPen(OUTLINE)
        pen.setWidthF(1.5)
        painter.setPen(pen)
        painter.setBrush(pya.QBrush())
        painter.drawRect(rect)
        name = inst.getName()
        size = 16 if width > 150 else 8
        label(painter, name, centre_x, centre_y, font(size, bold=size > 10), rotate=height > 2 * width)
        if width > 150:
            label(painter, f"{inst.getMaster().getName()}, {inst.getOrient()}", centre_x, centre_y + 20, font(12))


# Pins as marks outside the edges, named by interface
def pin_group(name):
    for prefix in ("s_axis", "m_axis", "h_axis", "s_axil"):
        if name.startswith(prefix + "_"):
            return prefix
    return re.split(r"[_\[]", name)[0]


def draw_pins(painter):
    marks = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                centre_x, centre_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                distances = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                             "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
                edge = min(distances, key=distances.get)
                position = centre_x if edge in ("south", "north") else centre_y
                marks[edge].append((position, pin_group(bterm.getName())))
    pin_font = font(11)
    for edge, pins in marks.items():
        pins.sort()
        for position, group in pins:
            if edge in ("south", "north"):
                x, y = px(position, die.yMin() if edge == "south" else die.yMax())
                painter.fillRect(pya.QRectF(x - 0.5, y if edge == "south" else y - 6, 1.2, 6), pya.QColor("#000000"))
            else:
                x, y = px(die.xMin() if edge == "west" else die.xMax(), position)
                painter.fillRect(pya.QRectF(x - 6 if edge == "west" else x, y - 0.5, 6, 1.2), pya.QColor("#000000"))

        # One name for each run of pins of one interface, where it has room
        runs = []
        for position, group in pins:
            if runs and runs[-1][0] == group:
                runs[-1][2] = position
            else:
                runs.append([group, position, position])
        taken = []
        for group, first, last in sorted(runs, key=lambda run: run[1] - run[2]):
            if edge in ("south", "north"):
                x, _ = px((first + last) / 2, 0)
                y = die_bottom + 16 if edge == "south" else top - 18
                half = text_width(pin_font, group) / 2 + 4
            else:
                _, y = px(0, (first + last) / 2)
                x = left - 16 if edge == "west" else left + die.dx() * scale + 16
                half = text_width(pin_font, group) / 2 + 4
            centre = x if edge in ("south", "north") else y
            if any(low < centre + half and centre - half < high for low, high in taken):
                continue
            taken.append((centre - half, centre + half))
            label(painter, group, x, y, pin_font, rotate=edge in ("west", "east"), backdrop=False)


LEGEND_ROW = 19
LEGEND_COLUMNS = 3 if wide else 1
HEADING_FONT = font(13, bold=True)


def legend_origin():
    if wide:
        return left, die_bottom + bottom_margin, (arguments.width - left - 10) / LEGEND_COLUMNS
    return arguments.width - legend_width + 4, top, legend_width - 8


def heading_lines(heading):
    width = legend_origin()[2] * LEGEND_COLUMNS - 10
    lines = [""]
    for word in heading.split():
        trial = f"{lines[-1]} {word}".strip()
        if lines[-1] and text_width(HEADING_FONT, trial) > width:
            lines.append(word)
        else:
            lines[-1] = trial
    return lines


def page_height(entries, heading):
    _, y0, _ = legend_origin()
    rows = math.ceil(len(entries) / LEGEND_COLUMNS)
    return max(die_bottom + bottom_margin, y0 + 17 * len(heading_lines(heading)) + 6 + rows * LEGEND_ROW + 10)


def draw_legend(painter, entries, heading):
    x0, y0, column_width = legend_origin()
    painter.setFont(HEADING_FONT)
    painter.setPen(pya.QPen(TEXT))
    lines = heading_lines(heading)
    for number, line in enumerate(lines):
        painter.drawText(pya.QPointF(x0, y0 + 13 + 17 * number), line)
    y0 += 17 * len(lines) + 6
    per_column = math.ceil(len(entries) / LEGEND_COLUMNS)
    for index, (colour, text, style) in enumerate(entries):
        x = x0 + (index // per_column) * column_width
        y = y0 + (index % per_column) * LEGEND_ROW
        swatch = pya.QRectF(x, y + 2, 22, 12)
        if style == "fill":
            painter.fillRect(swatch, pya.QColor(colour))
        else:
            pen = pya.QPen(pya.QColor(colour))
            pen.setWidthF(1.6)
            if style == "dash":
                pen.setStyle(pya.Qt.DashLine)
            painter.setPen(pen)
            painter.setBrush(pya.QBrush())
            painter.drawRect(swatch)
        painter.setFont(font(12))
        painter.setPen(pya.QPen(TEXT))
        painter.drawText(pya.QPointF(x + 30, y + 13), text)


def new_page(height):
    image = pya.QImage(arguments.width, int(height), pya.QImage.Format_RGB32)
    image.fill(0xffffffff)
    painter = pya.QPainter(image)
    return image, painter


def title(painter, text):
    painter.setFont(font(16, bold=True))
    painter.setPen(pya.QPen(TEXT))
    painter.drawText(pya.QPointF(left, 24), text)


def save(image):
    image.setText("Description", f"generated by flow/common/picture.py from {arguments.database}, run {arguments.run}")
    if not image.save(arguments.png, "PNG", -1):
        raise SystemExit(f"cannot write {arguments.png}")


def placement():
    # Unit of every cell
    # Registers keep their RTL names and so their unit's prefix. Synthesis flattens the gates to
    # numbered names, so a gate takes the unit most of its neighbours have, spreading outward
    # from the registers one net at a time. Clock, supply and scan nets and nets of more than
    # 32 pins join nothing.
    insts = list(block.getInsts())
    category = {}
    unit = {}
    for index, inst in enumerate(insts):
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            continue
        if master.getType() == "CORE_SPACER":
            category[index] = FILL
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or name.startswith(("TAP_", "PHY_EDGE_")):
            category[index] = TAPS
            continue
        for pattern, text, colour in FLOW_CELLS:
            if pattern.search(name):
                category[index] = (text, colour)
                break
        if "." in name:
            unit[index] = name.split(".")[0]
        elif name.endswith("_reg") or "_reg_" in name:
            unit[index] = f"{block.getName()} own logic"

    index_of = {inst.getName(): index for index, inst in enumerate(insts)}
    neighbours = collections.defaultdict(set)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        members = [index_of[iterm.getInst().getName()] for iterm in net.getITerms()
                   if iterm.getMTerm().getName() not in ("SI", "SE", "CLK")]
        if len(members) > 32:
            continue
        for member in members:
            neighbours[member].update(members)
    pending = [index for index, inst in enumerate(insts)
               if index not in unit and category.get(index) not in (FILL, TAPS) and not inst.getMaster().isBlock()]
    while pending:
        found = {}
        for index in pending:
            votes = collections.Counter(unit[other] for other in neighbours[index] if other in unit)
            if votes:
                found[index] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        pending = [index for index in pending if index not in found]

    names = sorted({name for index, name in unit.items() if index not in category})
    colours = {}
    spare = iter(SPARE_COLOURS)
    for name in names:
        colours[name] = OWN_LOGIC_COLOUR if name.endswith("own logic") else UNIT_COLOURS.get(name) or next(spare)

    # Cells by unit and region, for the log
    counts = collections.defaultdict(collections.Counter)
    shown = {}
    for index, inst in enumerate(insts):
        if inst.getMaster().isBlock():
            continue
        if index in category:
            shown[index] = category[index]
        elif index in unit:
            shown[index] = (unit[index], colours[unit[index]])
        else:
            shown[index] = UNATTRIBUTED
        if shown[index] not in (FILL, TAPS):
            counts[shown[index][0]][region_of(inst)] += 1
    region_names = sorted({region for counter in counts.values() for region in counter})
    print(f"{'cells':28s}" + "".join(f"{region:>15s}" for region in region_names) + f"{'total':>9s}")
    for name in sorted(counts):
        print(f"{name:28s}" + "".join(f"{counts[name][region]:15d}" for region in region_names)
              + f"{sum(counts[name].values()):9d}")

    # Legend: units, with each region that holds more than 2% of a unit's cells, then the flow's cells
    entries = []
    for name in names:
        total = sum(counts[name].values())
        places = [f"{region} {count:,}" for region, count in counts[name].most_common() if count > 0.02 * total]
        where = ""
        if len(places) > 1:
            where = f": {', '.join(places)}"
        elif len(regions) > 1:
            where = f", {counts[name].most_common(1)[0][0]}"
        entries.append((colours[name], f"{name} ({total:,}{where})", "fill"))
    for text, colour in [(text, colour) for _, text, colour in FLOW_CELLS] + [UNATTRIBUTED]:
        if counts[text]:
            entries.append((colour, f"{text} ({sum(counts[text].values()):,})", "fill"))
    entries += [(TAPS[1], TAPS[0], "fill"), (FILL[1], FILL[0], "fill")]
    if any(inst.getMaster().isBlock() for inst in insts):
        entries.append(("#303030", "macro", "line"))
    if len(regions) > 1:
        entries.append(("#101010", "row region", "dash"))
    heading = "Cells by unit, with counts. Gates take the unit of the registers they join."

    image, painter = new_page(page_height(entries, heading))
    title(painter, f"{block.getName()} placement by unit, run {arguments.run} ({arguments.database.split('/')[-1]})")
    painter.fillRect(pixel_rect(die), pya.QColor("#ffffff"))
    draw_macros(painter, shade=True)
    order = sorted(shown, key=lambda index: (shown[index] != FILL, shown[index] != TAPS, shown[index][0] in colours))
    for index in order:
        painter.fillRect(cell_rect(insts[index].getBBox()), pya.QColor(shown[index][1]))
    painter.setPen(pya.QPen(OUTLINE))
    painter.setBrush(pya.QBrush())
    painter.drawRect(pixel_rect(die))
    draw_regions(painter)
    draw_macros(painter, shade=False)
    draw_pins(painter)
    draw_legend(painter, entries, heading)
    painter.end()
    save(image)


# Congestion bins of usage over capacity, each up to and including its limit
BINS = [(0.5, "#f4f7fb", "up to 50%"), (0.7, "#c6dbef", "50 to 70%"), (0.8, "#fdd49e", "70 to 80%"),
        (0.9, "#fc8d59", "80 to 90%"), (1.0, "#d7301f", "90 to 100%"), (math.inf, "#67000d", "over 100%")]
NO_TRACKS = ("#a6a6a6", "no track left to route (macro and straps)")


def congestion():
    # Usage and capacity of each gcell and layer, as the global router left them in the database.
    # Its usage counts the layer adjustments, supply straps and obstructions as used tracks.
    grid = block.getGCellGrid()
    if grid is None:
        raise SystemExit(f"{arguments.database} has no gcell grid; it was not globally routed")
    xs = list(grid.getGridX()) + [die.xMax()]
    ys = list(grid.getGridY()) + [die.yMax()]
    columns, rows = len(xs) - 1, len(ys) - 1
    centres_x = numpy.array([(xs[i] + xs[i + 1]) / 2 for i in range(columns)])
    centres_y = numpy.array([(ys[j] + ys[j + 1]) / 2 for j in range(rows)])
    layers = [block.getTech().findLayer(name) for name in arguments.layers.split()]

    # A macro's obstructed layers are left out over it, which leaves M7 over a lane. So is a layer
    # in a gcell that a supply strap crosses over a quarter of its width or more. The router
    # reads such a gcell as nearly full (an M7 strap of 0.544 um fills the M7 capacity of the
    # one or two gcells it lies in), and the straps would otherwise stand out as the most
    # congested columns of the picture.
    blocked = {layer.getName(): numpy.zeros((rows, columns), dtype=bool) for layer in layers}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        inside = numpy.outer((centres_y > box.yMin()) & (centres_y < box.yMax()),
                             (centres_x > box.xMin()) & (centres_x < box.xMax()))
        for obstruction in inst.getMaster().getObstructions():
            layer = obstruction.getTechLayer()
            if layer is not None and layer.getName() in blocked:
                blocked[layer.getName()] |= inside
    # The top's own routing obstructions, such as M6 over the lanes, count the same way.
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in blocked:
            blocked[layer.getName()] |= numpy.outer((centres_y > box.yMin()) & (centres_y < box.yMax()),
                                                    (centres_x > box.xMin()) & (centres_x < box.xMax()))
    lower_x, upper_x = numpy.array(xs[:-1]), numpy.array(xs[1:])
    lower_y, upper_y = numpy.array(ys[:-1]), numpy.array(ys[1:])
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in blocked:
                    continue
                overlap_x = numpy.minimum(upper_x, box.xMax()) - numpy.maximum(lower_x, box.xMin())
                overlap_y = numpy.minimum(upper_y, box.yMax()) - numpy.maximum(lower_y, box.yMin())
                covered = numpy.outer(overlap_y >= (upper_y - lower_y) / 4, overlap_x >= (upper_x - lower_x) / 4)
                blocked[box.getTechLayer().getName()] |= covered

    usage = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
    capacity = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
    overflow = numpy.zeros((rows, columns), dtype=bool)
    for layer in layers:
        layer_usage = numpy.array([[grid.getUsage(layer, i, j) for i in range(columns)] for j in range(rows)])
        layer_capacity = numpy.array([[grid.getCapacity(layer, i, j) for i in range(columns)] for j in range(rows)])
        if not layer_capacity.any():
            raise SystemExit(f"{arguments.database} holds no global route capacity on {layer.getName()}")
        overflow |= layer_usage > layer_capacity
        open_area = ~blocked[layer.getName()]
        usage[layer.getDirection()] += numpy.where(open_area, layer_usage, 0)
        capacity[layer.getDirection()] += numpy.where(open_area, layer_capacity, 0)
    ratio = numpy.full((rows, columns), -1.0)
    for direction in usage:
        with numpy.errstate(divide="ignore", invalid="ignore"):
            share = numpy.where(capacity[direction] > 0, usage[direction] / capacity[direction],
                                numpy.where(usage[direction] > 0, math.inf, -1.0))
        ratio = numpy.maximum(ratio, share)

    counts = collections.Counter()
    heat = pya.QImage(columns, rows, pya.QImage.Format_RGB32)
    for j in range(rows):
        for i in range(columns):
            colour, text = NO_TRACKS
            if ratio[j, i] >= 0:
                colour, text = next((colour, text) for limit, colour, text in BINS if ratio[j, i] <= limit)
            heat.setPixel(i, rows - 1 - j, int(colour[1:], 16) | 0xff000000)
            counts[text] += 1
    print(f"gcells {columns} x {rows}, over capacity on some layer: {int(overflow.sum())}")
    for text in [text for _, _, text in BINS] + [NO_TRACKS[1]]:
        print(f"  {text:12s} {counts[text]:8d}")

    horizontal = ", ".join(layer.getName() for layer in layers if layer.getDirection() == "HORIZONTAL")
    vertical = ", ".join(layer.getName() for layer in layers if layer.getDirection() == "VERTICAL")
    entries = [(colour, f"{text} ({counts[text]:,} gcells)", "fill") for _, colour, text in BINS]
    entries += [(NO_TRACKS[0], f"{NO_TRACKS[1]} ({counts[NO_TRACKS[1]]:,})", "fill"),
                ("#000000", f"gcell over capacity on one of these layers ({int(overflow.sum()):,})", "line"),
                ("#303030", "macro, its obstructed layers and the top's obstructions over it left out", "line")]
    if len(regions) > 1:
        entries.append(("#101010", "row region", "dash"))

    heading = (f"Usage over capacity per gcell, the larger of horizontal ({horizontal}) "
               f"and vertical ({vertical})")

    image, painter = new_page(page_height(entries, heading))
    title(painter, f"{block.getName()} global route congestion, run {arguments.run} "
                   f"({arguments.database.split('/')[-1]}, gcells of {(xs[1] - xs[0]) / units_per_um:g} um)")
    painter.drawImage(pixel_rect(die), heat)
    painter.setPen(pya.QPen(pya.QColor("#000000")))
    painter.setBrush(pya.QBrush())
    for j, i in zip(*numpy.nonzero(overflow)):
        x, y = px(centres_x[i], centres_y[j])
        painter.drawRect(pya.QRectF(x - 2, y - 2, 4, 4))
    painter.setPen(pya.QPen(OUTLINE))
    painter.drawRect(pixel_rect(die))
    draw_regions(painter)
    draw_macros(painter, shade=False)
    draw_pins(painter)
    draw_legend(painter, entries, heading)
    painter.end()
    save(image)


if arguments.kind == "placement":
    placement()
else:
    congestion()
