# Top-level floorplan of fbc_top: outline, rows, lanes, header SRAM and placement blockages.
#
# Worked through with a 93.312 x 78.84 um lane abstract and 1,829 um2 of synthesized top cells:
#   width   16.032 west column + 4 x 93.312 lanes + 2.976 + 9.984 + 2.976 channels = 405.216 um
#   rows    cells with scan flops / 0.54 over a 395.8 um strip and 6.0 x 33 um of SRAM rows
#   height  0.27 edge row + 8.10 strip + 9.99 gather + 78.84 lanes + 9.99 spine + 78.84 lanes
#           + 8.10 north channel = 194.13 um, 2.09:1
import math
import os
import sys

import odb
from openroad import Design, Tech

PLATFORM_DIR = os.environ["PLATFORM_DIR"]
OUTPUT = sys.argv[1]

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["SC_LEF"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(os.environ["TOP_NETLIST"])
design.link("fbc_top")
block = design.getBlock()


def dbu(microns):
    return design.micronToDBU(microns)


def um(value):
    return value / block.getDbUnitsPerMicron()


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


site = next(row_site for lib in tech.getDB().getLibs() for row_site in lib.getSites()
            if row_site.getName() == "asap7sc7p5t")
SITE_WIDTH = um(site.getWidth())
ROW_HEIGHT = um(site.getHeight())
M5_PITCH = um(tech.getDB().getTech().findLayer("M5").getPitch())

# macros by master
lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fbc_lane"),
               key=lambda inst: int(inst.getName().rsplit("_", 1)[1]))
rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32"]
assert [inst.getName() for inst in lanes] == [f"u_lane_{index}" for index in range(8)], "expected u_lane_0..7"
assert len(rams) == 1, "expected one header SRAM"
ram = rams[0]
LANE_WIDTH = um(lanes[0].getMaster().getWidth())
LANE_HEIGHT = um(lanes[0].getMaster().getHeight())
RAM_WIDTH = um(ram.getMaster().getWidth())
RAM_HEIGHT = um(ram.getMaster().getHeight())

# Cell area with every plain flop counted as the scan flop that replaces it
db = tech.getDB()


def scan_area(master):
    if master.getName().startswith("DFFHQNx1_"):
        master = db.findMaster(master.getName().replace("DFFHQNx1_", "SDFHx1_")) or master
    return um(um(master.getWidth() * master.getHeight()))


cell_area = sum(scan_area(inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isCore())
assert cell_area > 0, "netlist holds no standard cells"

# Columns, west to east. Lane origins sit on the M5 track grid so their bus pins land on tracks;
# the channels are rounded down so none grows past its planned width.
WEST_COLUMN = 16.0
COLUMN_CHANNELS = (3.0, 10.0, 3.0)
RAM_HALO = 1.08
LANE_HALO = 0.54

lane_x = [snap_up(WEST_COLUMN, M5_PITCH)]
for channel in COLUMN_CHANNELS:
    lane_x.append(snap_down(lane_x[-1] + LANE_WIDTH + channel, M5_PITCH))
die_width = lane_x[-1] + LANE_WIDTH

# Rows start past the SRAM and its halo. The SRAM rows run up its pin edge to the lane column.
row_left = snap_up(RAM_WIDTH + RAM_HALO, SITE_WIDTH)
ram_rows_right = snap_down(lane_x[0] - LANE_HALO, SITE_WIDTH)
ram_rows_top = snap_down(RAM_HEIGHT, ROW_HEIGHT)

# Strip height: the top's own cells fill the strip and the SRAM rows to the planned utilization.
#   cells / utilization = strip_width * height + ram_rows_width * (ram_rows_top - strip_bottom - height)
# The strip starts one row above the die edge, since a rail on the edge gets no vias.
UTILIZATION = 0.54
strip_bottom = ROW_HEIGHT
strip_width = snap_down(die_width - row_left, SITE_WIDTH)
ram_rows_width = ram_rows_right - row_left
needed = cell_area / UTILIZATION
strip_height = snap_up((needed - ram_rows_width * (ram_rows_top - strip_bottom)) / (strip_width - ram_rows_width),
                       ROW_HEIGHT)
strip_top = strip_bottom + strip_height

# Rows of channels, south to north: gather channel, south lanes, spine, north lanes, north channel.
# Lane rows sit on the row grid, so spine rows fill the spine exactly.
GATHER_CHANNEL = 10.0
SPINE = 10.0
NORTH_CHANNEL = 10.0
south_y = snap_down(strip_top + GATHER_CHANNEL, ROW_HEIGHT)
north_y = snap_down(south_y + LANE_HEIGHT + SPINE, ROW_HEIGHT)
die_height = snap_up(north_y + LANE_HEIGHT + NORTH_CHANNEL, ROW_HEIGHT)

print(f"top cell area {cell_area:.1f} um2, needs {needed:.1f} um2 of rows at {UTILIZATION:.0%}")
print(f"strip {strip_width:.3f} x {strip_height:.3f} um, SRAM rows {ram_rows_width:.3f} x {ram_rows_top - strip_top:.3f} um")
print(f"die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.2f}:1)")
print(f"lane columns at x = {', '.join(f'{x:.3f}' for x in lane_x)}")
print("channels: gather {:.3f}, spine {:.3f}, north {:.3f}, columns {}".format(
    south_y - strip_top, north_y - south_y - LANE_HEIGHT, die_height - north_y - LANE_HEIGHT,
    ", ".join(f"{lane_x[i + 1] - lane_x[i] - LANE_WIDTH:.3f}" for i in range(3))))

# Outline; the core is the die, since the block has no ring
design.getFloorplan().makeDie(odb.Rect(0, 0, dbu(die_width), dbu(die_height)))
block.setCoreArea(odb.Rect(0, 0, dbu(die_width), dbu(die_height)))
design.evalTclString(f"source {PLATFORM_DIR}/openRoad/make_tracks.tcl")


# Rows alternate R0 and MX from the die's south edge
def add_rows(name, left, bottom, right, top):
    first = round(bottom / ROW_HEIGHT)
    last = round(top / ROW_HEIGHT)
    sites = int(round((right - left) / SITE_WIDTH))
    for index in range(first, last):
        odb.dbRow_create(block, f"{name}_{index}", site, dbu(left), dbu(index * ROW_HEIGHT),
                         "R0" if index % 2 == 0 else "MX", "HORIZONTAL", sites, site.getWidth())


spine_bottom = snap_up(south_y + LANE_HEIGHT + LANE_HALO, ROW_HEIGHT)
spine_top = snap_down(north_y - LANE_HALO, ROW_HEIGHT)
north_bottom = snap_up(north_y + LANE_HEIGHT + LANE_HALO, ROW_HEIGHT)
north_top = die_height - ROW_HEIGHT
west_right = ram_rows_right
row_right = snap_down(die_width, SITE_WIDTH)
add_rows("strip", row_left, strip_bottom, row_left + strip_width, strip_top)
add_rows("ram", row_left, strip_top, ram_rows_right, ram_rows_top)
add_rows("spine", 0.0, spine_bottom, row_right, spine_top)

# The north channel and the west column above the SRAM rows hold the lane
# chains' repeaters and their port registers, which keeps the scan wiring out
# of the spine.
add_rows("north", 0.0, north_bottom, row_right, north_top)
add_rows("west", 0.0, snap_up(RAM_HEIGHT + RAM_HALO, ROW_HEIGHT), west_right, spine_bottom)
add_rows("west", 0.0, spine_top, west_right, north_bottom)

# Lanes: the south row is mirrored (MX) so both rows face their bus edge to the spine. The north
# row is mirrored the other way (MY), so that its output pins lie over the west half of the lane
# below while the south lane's lie over the east half. In R0 both lanes' 270 outputs came down
# over the south lane in one 43 um band of M7, which overflowed.
#
# Mirrored about the y axis, a lane's M5 pins move to lane_x + width - x, and
# with the lane's pins on its own tracks at 12 nm past a multiple of the M5
# pitch, all 577 of them fell half a pitch off the top's tracks: detailed
# routing found no access point (DRT-0073, run T5). The north row therefore
# stands west of its columns by the amount that brings its pins back on track.
lane_master = lanes[0].getMaster()
pin_centres = set()
for mterm in lane_master.getMTerms():
    for mpin in mterm.getMPins():
        for shape in mpin.getGeometry():
            if shape.getTechLayer().getName() == "M5":
                pin_centres.add((shape.xMin() + shape.xMax()) // 2)
pitch_dbu = dbu(M5_PITCH)
pin_offsets = {centre % pitch_dbu for centre in pin_centres}
assert len(pin_offsets) == 1, f"lane M5 pins on more than one track offset: {sorted(pin_offsets)}"
pin_offset = pin_offsets.pop()
width_dbu = lane_master.getWidth()
north_shift = (2 * pin_offset - width_dbu) % pitch_dbu
north_shift = north_shift - pitch_dbu if north_shift else 0
print(f"lane M5 pins {pin_offset} dbu past the pitch; north row shifted {north_shift} dbu")
for column in range(4):
    lanes[column].setOrient("MX")
    lanes[column].setLocation(dbu(lane_x[column]), dbu(south_y))
    lanes[column + 4].setOrient("MY")
    lanes[column + 4].setLocation(dbu(lane_x[column]) + north_shift, dbu(north_y))

# Header SRAM upright and mirrored, flush with the west and south core edges, pins facing east
ram.setOrient("MY")
ram.setLocation(0, 0)

for inst in lanes + [ram]:
    inst.setPlacementStatus("FIRM")

# Keep-outs around the macros, as halos
odb.dbBox_create(ram, 0, 0, dbu(RAM_HALO), dbu(RAM_HALO))
for inst in lanes:
    odb.dbBox_create(inst, dbu(LANE_HALO), dbu(LANE_HALO), dbu(LANE_HALO), dbu(LANE_HALO))

# The spine is closed to global placement, which would pull the merge stages up to the lane pins.
# The placement step opens it again for the repeaters of the input bus.
spine = odb.dbBlockage_create(block, 0, dbu(spine_bottom), dbu(die_width), dbu(spine_top))

for inst in lanes + [ram]:
    box = inst.getBBox()
    print(f"{inst.getName():28s} {inst.getOrient():3s} ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) "
          f"- ({um(box.xMax()):.3f}, {um(box.yMax()):.3f})")

design.writeDb(OUTPUT)
