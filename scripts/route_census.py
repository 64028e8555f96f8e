# Global-route census at cut lines
#
# Run with: openroad -no_init -no_splash -exit -python scripts/route_census.py DATABASE GUIDES CUT...
# where each CUT is x=X:YLOW:YHIGH (a vertical line, counting horizontal layers) or y=Y:XLOW:XHIGH
# (a horizontal line, counting vertical layers), in um. For every net whose route guide crosses the
# line, the net is traced through buffers and inverters to its logic ends and put in a class. Free
# tracks are the layer's tracks along the line less those under supply wires and obstructions.
import collections
import re
import sys

import odb

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
REPEATER = re.compile(r"^(BUF|INV|HB)")
INSERTED = re.compile(r"^(hold|rebuffer|split|wire|input|output|max_cap|max_length|load_slew|place|clone|gen)\d*")

if len(sys.argv) < 4:
    sys.exit("usage: route_census.py DATABASE GUIDES CUT...")

database_path, guide_path = sys.argv[1:3]
cuts = sys.argv[3:]

# Read the database
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
chip = db.getChip()
if chip is None:
    sys.exit(f"route_census: no design in {database_path}")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"route_census: {database_path}, {block.getInsts().__len__()} instances", flush=True)

# Read the route guides
guides = collections.defaultdict(list)
with open(guide_path) as handle:
    net = None
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "(":
            continue
        if fields[0] == ")":
            net = None
            continue
        if net is None and len(fields) == 1:
            net = fields[0]
            continue
        if len(fields) != 5 or net is None:
            sys.exit(f"route_census: unparsed guide line: {line.strip()}")
        x1, y1, x2, y2 = (int(value) for value in fields[:4])
        guides[net].append((x1, y1, x2, y2, fields[4]))
if not guides:
    sys.exit(f"route_census: no guides in {guide_path}")
print(f"route_census: {len(guides)} nets with guides", flush=True)


# Trace a net to its logic ends through buffers and inverters
def logic_ends(net, direction, depth=0):
    ends = []
    for iterm in net.getITerms():
        is_output = iterm.isOutputSignal()
        if (direction == "driver") != is_output:
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if not master.isBlock() and REPEATER.match(master.getName()) and depth < 60:
            other = None
            for pin in inst.getITerms():
                if pin.isSpecial() or pin.getSigType() in ("POWER", "GROUND"):
                    continue
                if pin.isOutputSignal() == is_output:
                    continue
                if pin.getNet() is not None:
                    other = pin.getNet()
            if other is not None:
                ends += logic_ends(other, direction, depth + 1)
                continue
        ends.append((inst.getName(), iterm.getMTerm().getName(), master.isBlock()))
    for bterm in net.getBTerms():
        is_input = bterm.getIoType() == "INPUT"
        if (direction == "driver") == is_input:
            ends.append(("port", bterm.getName(), False))
    return ends


def bus_class(net):
    if net.getSigType() == "CLOCK":
        return "clock"
    ends = logic_ends(net, "driver") + logic_ends(net, "load")
    pins = [pin for _, pin, _ in ends]
    insts = [inst for inst, _, _ in ends]
    if any(pin in ("CLK", "clk", "clk_core", "clk_noc", "GCLK") or pin.startswith("clk") for pin in pins):
        return "clock"
    if any(pin.startswith("scan") or pin in ("SI", "SE") for pin in pins):
        return "scan"
    if any(pin.startswith("drn_") and pin != "drn_idle" for pin in pins) or any("u_drain_arbiter" in inst for inst in insts):
        return "drain"
    if any(pin.startswith("vox_") for pin in pins) or any("u_slab_read_pipeline" in inst for inst in insts):
        return "slab bus"
    if any(pin.startswith(("cfg_", "zlim_", "cmt_")) for pin in pins) or any(
        name in inst for inst in insts for name in ("u_register_file", "u_lane_setup", "u_geometry_shadow")
    ):
        return "configuration"
    if any(pin.startswith("sts_") or pin == "drn_idle" for pin in pins) or any("u_window_status" in inst for inst in insts):
        return "status"
    if any("reset" in inst or pin.endswith("rst_n") for inst, pin in zip(insts, pins)):
        return "reset"
    modules = sorted({inst.split("/")[0].split(".")[0] for inst in insts if inst != "port"})
    modules = [module for module in modules if not module.startswith("_")] or ["top logic"]
    return "other " + ",".join(modules[:2])


def segment_kind(net):
    names = []
    for iterm in net.getITerms():
        names.append(iterm.getInst().getName())
    if any(name.startswith("hold") for name in names):
        return "hold buffer"
    if any(INSERTED.match(name) for name in names):
        return "repeater"
    return "logic"


# Free tracks of a layer along a line
def free_tracks(layer_name, fixed, low, high, along_x):
    layer = db.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    positions = []
    if along_x:
        count = grid.getNumGridPatternsY()
        for index in range(count):
            origin, number, step = grid.getGridPatternY(index)
            positions += [origin + step * k for k in range(number)]
    else:
        count = grid.getNumGridPatternsX()
        for index in range(count):
            origin, number, step = grid.getGridPatternX(index)
            positions += [origin + step * k for k in range(number)]
    positions = sorted(set(p for p in positions if low <= p <= high))
    blocked = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                    continue
                if along_x and box.xMin() <= fixed <= box.xMax():
                    blocked.append((box.yMin(), box.yMax()))
                if not along_x and box.yMin() <= fixed <= box.yMax():
                    blocked.append((box.xMin(), box.xMax()))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
            continue
        if along_x and box.xMin() <= fixed <= box.xMax():
            blocked.append((box.yMin(), box.yMax()))
        if not along_x and box.yMin() <= fixed <= box.yMax():
            blocked.append((box.xMin(), box.xMax()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        for obstruction in master.getObstructions():
            if obstruction.getTechLayer() is None or obstruction.getTechLayer().getName() != layer_name:
                continue
            corners = [odb.Point(obstruction.xMin(), obstruction.yMin()), odb.Point(obstruction.xMax(), obstruction.yMax())]
            for corner in corners:
                transform.apply(corner)
            rect = odb.Rect(corners[0], corners[1])
            if along_x and rect.xMin() <= fixed <= rect.xMax():
                blocked.append((rect.yMin(), rect.yMax()))
            if not along_x and rect.yMin() <= fixed <= rect.yMax():
                blocked.append((rect.xMin(), rect.xMax()))
    width = layer.getWidth() // 2
    free = [p for p in positions if not any(lo - width <= p <= hi + width for lo, hi in blocked)]
    return len(positions), len(free)


# Census at each cut
for cut in cuts:
    match = re.fullmatch(r"([xy])=([\d.]+):([\d.]+):([\d.]+)", cut)
    if not match:
        sys.exit(f"route_census: bad cut {cut}")
    axis = match.group(1)
    fixed = int(round(float(match.group(2)) * dbu))
    low = int(round(float(match.group(3)) * dbu))
    high = int(round(float(match.group(4)) * dbu))
    along_x = axis == "x"
    layers = HORIZONTAL if along_x else VERTICAL
    print(f"\nroute_census: cut {cut}", flush=True)

    crossings = collections.Counter()
    kinds = collections.Counter()
    classes = collections.defaultdict(collections.Counter)
    for name, boxes in guides.items():
        used = set()
        for x1, y1, x2, y2, layer in boxes:
            if layer not in layers:
                continue
            if along_x and x1 < fixed < x2 and y2 > low and y1 < high:
                used.add(layer)
            if not along_x and y1 < fixed < y2 and x2 > low and x1 < high:
                used.add(layer)
        if not used:
            continue
        net = block.findNet(name)
        if net is None:
            sys.exit(f"route_census: guide net {name} not in the database")
        bus = bus_class(net)
        kind = segment_kind(net)
        for layer in used:
            classes[bus][layer] += 1
            crossings[layer] += 1
            kinds[(kind, layer)] += 1

    header = f"{'class':<34}" + "".join(f"{layer:>8}" for layer in layers) + f"{'all':>8}"
    print(header)
    for bus, counts in sorted(classes.items(), key=lambda item: -sum(item[1].values())):
        print(f"{bus:<34}" + "".join(f"{counts[layer]:>8}" for layer in layers) + f"{sum(counts.values()):>8}")
    print(f"{'crossings':<34}" + "".join(f"{crossings[layer]:>8}" for layer in layers) + f"{sum(crossings.values()):>8}")
    for kind in ("logic", "repeater", "hold buffer"):
        print(f"{'  of them ' + kind + ' nets':<34}" + "".join(f"{kinds[(kind, layer)]:>8}" for layer in layers))
    totals = [free_tracks(layer, fixed, low, high, along_x) for layer in layers]
    print(f"{'tracks':<34}" + "".join(f"{total:>8}" for total, _ in totals) + f"{sum(t for t, _ in totals):>8}")
    print(f"{'free tracks':<34}" + "".join(f"{free:>8}" for _, free in totals) + f"{sum(f for _, f in totals):>8}")
