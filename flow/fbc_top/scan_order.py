# Top scan chains reordered along the built clock tree
#
# The top's chains are stitched by location before the tree exists (3_4): each band of flops is
# walked east through every other flop and back west through the rest, so that every chain starts
# and ends beside its ports on the west edge. Consecutive flops then often hang on different leaf
# buffers, whose arrivals differ by tens of ps, and such a hop needs hold delay cells. In run T9,
# 87 of the 107 HB4xp67 cells in the crowded strip beside the last output pins sat on scan hops.
#
# Here each chain keeps its flops, its ports and its west-to-west shape, but is walked a leaf
# group at a time: the groups (flops on one leaf net) are sorted by their mean x, the chain runs
# east through every other group and back west through the rest, and each group is walked
# nearest first from where the chain stands. A hop inside a group shares the whole tree but the
# last wire. No chain ends on a flop whose name matches SCAN_NOT_LAST (a synchronizer's first
# stage).
import math
import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/common/platform.tcl")
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()

chain_count = int(os.environ["SCAN_CHAINS"])
first_port = int(os.environ.get("SCAN_FIRST_PORT", "0"))
not_last = os.environ.get("SCAN_NOT_LAST", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def leaf(flop):
    net = flop.findITerm("CLK").getNet()
    if net is None:
        raise SystemExit(f"{flop.getName()} has no clock net")
    return net.getName()


def scan_load(net):
    loads = [term.getInst() for term in net.getITerms() if term.getMTerm().getName() == "SI"]
    if len(loads) > 1:
        raise SystemExit(f"net {net.getName()} drives {len(loads)} scan inputs")
    return loads[0] if loads else None


def single_buffer_load(net):
    loads = [term.getInst() for term in net.getITerms() if term.isInputSignal()]
    if len(loads) == 1 and loads[0].findITerm("A") is not None and loads[0].findITerm("Y") is not None:
        return loads[0]
    return None


# The net that feeds the chain's first flop: the scan input port's net, through its buffers
def chain_head_net(index):
    bterm = block.findBTerm(f"scan_in[{first_port + index}]")
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"scan_in[{first_port + index}] is not connected")
    net = bterm.getNet()
    for _ in range(20):
        if scan_load(net) is not None:
            return net
        buffer = single_buffer_load(net)
        if buffer is None:
            break
        net = buffer.findITerm("Y").getNet()
    raise SystemExit(f"scan_in[{first_port + index}] reaches no scan input through buffers")


def walk(net):
    chain = []
    flop = scan_load(net)
    while flop is not None:
        chain.append(flop)
        if len(chain) > 100000:
            raise SystemExit("a chain loops")
        net = flop.findITerm("QN").getNet()
        flop = scan_load(net) if net is not None else None
    return chain


# The input pin of the first buffer between the last flop and scan_out[i]
def tail_input(index, last_output):
    bterm = block.findBTerm(f"scan_out[{first_port + index}]")
    net = bterm.getNet()
    for _ in range(20):
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].findITerm("A") is None:
            break
        source = drivers[0].findITerm("A")
        if source.getNet() == last_output:
            return source
        net = source.getNet()
    raise SystemExit(f"scan_out[{first_port + index}] is not buffered from its chain's last flop")


def leaf_changes(chain):
    return sum(1 for a, b in zip(chain, chain[1:]) if leaf(a) != leaf(b))


def hop_length(chain, start):
    points = [start] + [centre(flop) for flop in chain]
    return sum(distance(a, b) for a, b in zip(points, points[1:]))


def reorder(chain, start):
    groups = {}
    for flop in chain:
        groups.setdefault(leaf(flop), []).append(flop)
    by_x = sorted(groups, key=lambda name: (sum(centre(f)[0] for f in groups[name]) / len(groups[name]), name))
    visits = by_x[0::2] + by_x[1::2][::-1]
    order = []
    here = start
    for name in visits:
        members = list(groups[name])
        while members:
            flop = min(members, key=lambda f: (distance(here, centre(f)), f.getName()))
            members.remove(flop)
            order.append(flop)
            here = centre(flop)
    if not_last and re.search(not_last, order[-1].getName()):
        for position in range(len(order) - 2, -1, -1):
            if not re.search(not_last, order[position].getName()):
                order.append(order.pop(position))
                break
        else:
            raise SystemExit(f"every flop of a chain matches {not_last}")
    return order


report = []
totals = {"before": [0, 0.0], "after": [0, 0.0]}
dbu = block.getDbUnitsPerMicron()
for index in range(chain_count):
    head_net = chain_head_net(index)
    chain = walk(head_net)
    if not chain:
        raise SystemExit(f"scan_in[{first_port + index}] reaches no flop")
    tail = tail_input(index, chain[-1].findITerm("QN").getNet())
    head_driver = [term.getInst() for term in head_net.getITerms() if term.isOutputSignal()]
    start = centre(head_driver[0]) if head_driver else centre(chain[0])
    order = reorder(chain, start)
    if sorted(f.getName() for f in order) != sorted(f.getName() for f in chain):
        raise SystemExit(f"chain {index} lost flops in the new order")
    totals["before"][0] += leaf_changes(chain)
    totals["before"][1] += hop_length(chain, start) / dbu
    totals["after"][0] += leaf_changes(order)
    totals["after"][1] += hop_length(order, start) / dbu

    for flop in order:
        flop.findITerm("SI").disconnect()
    tail.disconnect()
    previous = head_net
    for flop in order:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
    tail.connect(previous)
    report.append((index, order))

flops = sum(len(order) for _, order in report)
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().findMTerm("SI") is not None)
stitched = sum(1 for inst in block.getInsts()
               if inst.getMaster().findMTerm("SI") is not None and inst.findITerm("SI").getNet() is not None)
if flops != stitched:
    raise SystemExit(f"the chains hold {flops} of {stitched} stitched scan flops")
summary = (f"{flops} flops of {scan_flops} in {len(report)} chains; hops across leaf nets "
           f"{totals['before'][0]} before, {totals['after'][0]} after; hop length "
           f"{totals['before'][1]:.0f} um before, {totals['after'][1]:.0f} um after")
print(summary)

# The report keeps the format of scan_stitch.py's, which the scan shift check reads
with open(os.environ["SCAN_REPORT"], "w") as out:
    out.write("# chain length first last\n")
    for index, chain in report:
        out.write(f"{index} {len(chain)} {chain[0].getName()} {chain[-1].getName()}\n")
    for index, chain in report:
        out.write(f"\n# chain {index}, scan_in[{first_port + index}] to scan_out[{first_port + index}], "
                  "every stage inverts\n")
        out.write("\n".join(flop.getName() for flop in chain) + "\n")

design.writeDb(os.environ["OUTPUT_DB"] + ".partial")
os.replace(os.environ["OUTPUT_DB"] + ".partial", os.environ["OUTPUT_DB"])
