# Pin placement of fbc_top: streams on the south edge in fabric bit order, control and test on the west edge.
import os
import sys

import odb
from openroad import Design, Tech

INPUT, OUTPUT, ORDER_FILE = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(INPUT)
block = design.getBlock()
db_tech = block.getTech()


def dbu(microns):
    return design.micronToDBU(microns)


def um(value):
    return value / block.getDbUnitsPerMicron()


die = block.getDieArea()
ports = {bterm.getName(): bterm for bterm in block.getBTerms()
         if bterm.getSigType() not in ("POWER", "GROUND")}


def bus(prefix, width):
    return [f"{prefix}[{bit}]" for bit in range(width)]


# Fabric bit order of each stream: data, then sideband, then handshake
h_axis = bus("h_axis_tdata", 64) + ["h_axis_tvalid", "h_axis_tready"]
m_axis = bus("m_axis_tdata", 256) + bus("m_axis_tkeep", 32) + ["m_axis_tlast", "m_axis_tvalid", "m_axis_tready"]
s_axis = bus("s_axis_tdata", 256) + ["s_axis_tlast", "s_axis_tuser", "s_axis_tvalid", "s_axis_tready"]

# West edge, south to north: resets, phase and AXI4-Lite above the SRAM, near the strip that holds
# their registers; the clock at the spine; lane scan chains toward the north channel.
control = ["rst_n", "ctl_rst_n", "ctl_clk_en"]
axil = (bus("s_axil_awaddr", 12) + ["s_axil_awvalid", "s_axil_awready"]
        + bus("s_axil_wdata", 32) + bus("s_axil_wstrb", 4) + ["s_axil_wvalid", "s_axil_wready"]
        + bus("s_axil_bresp", 2) + ["s_axil_bvalid", "s_axil_bready"]
        + bus("s_axil_araddr", 12) + ["s_axil_arvalid", "s_axil_arready"]
        + bus("s_axil_rdata", 32) + bus("s_axil_rresp", 2) + ["s_axil_rvalid", "s_axil_rready", "irq"])
top_scan = [f"scan_in[{bit}]" for bit in range(160, 172)] + [f"scan_out[{bit}]" for bit in range(160, 172)]
lane_scan = ["scan_en"] + bus("scan_in", 160) + bus("scan_out", 160)

# Geometry from the placed macros
lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fbc_lane"),
               key=lambda inst: int(inst.getName().rsplit("_", 1)[1]))
ram = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32")
centre_channel = (um(lanes[1].getBBox().xMax()) + um(lanes[2].getBBox().xMin())) / 2
spine = (um(lanes[0].getBBox().yMax()) + um(lanes[4].getBBox().yMin())) / 2
ram_top = um(ram.getBBox().yMax())
ram_right = um(ram.getBBox().xMax())

m4 = db_tech.findLayer("M4")
m5 = db_tech.findLayer("M5")
PIN_DEPTH = 0.192
PIN_HALF_WIDTH = 0.012
TRACK_OFFSET = 0.012

# Supply straps that reach the die edge on a pin layer
blocked = {"M4": [], "M5": []}
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in blocked:
                continue
            if layer.getName() == "M5" and um(box.yMin()) < um(die.yMin()) + PIN_DEPTH + 0.1:
                blocked["M5"].append((um(box.xMin()), um(box.xMax())))
            if layer.getName() == "M4" and um(box.xMin()) < um(die.xMin()) + PIN_DEPTH + 0.1:
                blocked["M4"].append((um(box.yMin()), um(box.yMax())))


# A pin's wire runs beside a strap for the whole pin depth, so it keeps the spacing that the
# layer's table gives the strap's width over that run, not the minimum. At the minimum, 37 south
# pins broke M5 spacing beside the 0.12 um straps (run T6).
def is_free(layer, centre):
    for low, high in blocked[layer.getName()]:
        space = um(layer.getSpacing(dbu(high - low), dbu(PIN_DEPTH)))
        if not (centre + PIN_HALF_WIDTH + space <= low or centre - PIN_HALF_WIDTH - space >= high):
            return False
    return True


# Track centres for a group, a fixed number of tracks apart, stepping over blocked tracks
def plan(count, layer, start, step_tracks):
    pitch = um(layer.getPitch())
    track = round((start - TRACK_OFFSET) / pitch)
    centres = []
    while len(centres) < count:
        if is_free(layer, TRACK_OFFSET + track * pitch):
            centres.append(TRACK_OFFSET + track * pitch)
            track += step_tracks
        else:
            track += 1
    return centres


placed = []


def place(names, edge, start, step_tracks):
    layer = m5 if edge == "south" else m4
    centres = plan(len(names), layer, start, step_tracks)
    for name, centre in zip(names, centres):
        bpin = odb.dbBPin_create(ports.pop(name))
        if edge == "south":
            odb.dbBox_create(bpin, layer, dbu(centre - PIN_HALF_WIDTH), die.yMin(),
                             dbu(centre + PIN_HALF_WIDTH), die.yMin() + dbu(PIN_DEPTH))
            placed.append((edge, name, layer.getName(), centre, um(die.yMin())))
        else:
            odb.dbBox_create(bpin, layer, die.xMin(), dbu(centre - PIN_HALF_WIDTH),
                             die.xMin() + dbu(PIN_DEPTH), dbu(centre + PIN_HALF_WIDTH))
            placed.append((edge, name, layer.getName(), um(die.xMin()), centre))
        bpin.setPlacementStatus("FIRM")
    return centres[-1]


# South edge: four M5 tracks a pin for the two input-heavy groups, six for the output stream
GROUP_GAP = 2.0
h_end = place(h_axis, "south", ram_right + 1.0, 4)
m_end = place(m_axis, "south", h_end + GROUP_GAP, 6)
trial = plan(len(s_axis), m5, centre_channel, 4)
s_start = centre_channel - (trial[-1] - trial[0]) / 2
assert s_start > m_end + GROUP_GAP, "s_axis overlaps m_axis"
place(s_axis, "south", s_start, 4)

# West edge: seven M4 tracks a pin below the clock, five for the scan chains above it
west_end = place(control + axil + top_scan, "west", ram_top + 2.0, 7)
assert west_end < spine - 2.0, "control pins reach the spine"
place(["clk"], "west", spine, 1)
scan_end = place(lane_scan, "west", spine + 2.0, 5)
assert scan_end < um(die.yMax()) - 1.0, "scan pins run off the west edge"

assert not ports, f"pins without a place: {sorted(ports)}"

with open(ORDER_FILE, "w") as order:
    order.write(f"# generated by flow/fbc_top/pins.py from {os.path.basename(INPUT)}; do not edit\n")
    order.write("# edge index pin layer x_um y_um (south edge west to east, west edge south to north)\n")
    counts = {}
    for edge, name, layer, x, y in placed:
        counts[edge] = counts.get(edge, 0) + 1
        order.write(f"{edge} {counts[edge] - 1} {name} {layer} {x:.3f} {y:.3f}\n")

for edge in ("south", "west"):
    print(f"{edge}: {counts[edge]} pins")
design.writeDb(OUTPUT)
