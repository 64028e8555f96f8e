# Floorplan and scan check of a level's database
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPEATER = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(SDF|DFF)")


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, ok, item, detail):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {item}: {detail}", flush=True)
        self.failed += 0 if ok else 1

    def note(self, item, detail):
        print(f"check_floorplan: note {item}: {detail}", flush=True)


def make_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*(?:export\s+)?{name}\s*:?=\s*(.*?)\s*$", line)
            if match:
                return match.group(1)
    return None


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif REPEATER.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def fanin_sources(iterm, levels=6):
    found = set()
    frontier = [iterm.getNet()]
    seen = set()
    for _ in range(levels):
        following = []
        for net in frontier:
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    found.add("port:" + bterm.getName())
            source = driver(net)
            if source is None:
                continue
            inst = source.getInst()
            if inst.getMaster().isBlock() or FLOP.match(inst.getMaster().getName()):
                found.add(inst.getName())
                continue
            following += [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal()]
        frontier = following
    return found


def need(table, key, where):
    if key not in table:
        raise KeyError(f"{where} has no {key}")
    return table[key]


def measure_utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = taps = macros = 0.0
    standard = placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        name = master.getName()
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
            taps += area
        elif master.getType() == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
            continue
        else:
            cells += area
            standard += 1
            placed += inst.getPlacementStatus() in ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER")
    stage = "placed" if standard and placed == standard else "floorplan"
    percent = 100.0 * (cells + taps + macros) / core_area
    detail = (f"{percent:.1f}% ({cells:.0f} um2 cells, {taps:.0f} taps, {macros:.0f} macros "
              f"over {core_area:.0f} um2 of core)")
    return stage, percent, detail


def start_database(path, level):
    # The database that placement starts from: the floorplan beside a copied stage, or the
    # flow's own floorplan stage beside its numbered results (an ECO variant's results start from
    # the base variant's floorplan)
    folder = os.path.dirname(path)
    name = os.path.basename(path)
    if re.match(r"\d_", name):
        return [os.path.join(folder, "2_floorplan.odb"),
                os.path.join(os.path.dirname(folder), "base", "2_floorplan.odb")]
    return [os.path.join(folder, "floorplan.odb"),
            os.path.join(folder, "results", "asap7", level, "base", "2_floorplan.odb")]


def check_start_utilization(block, targets, path, level, start, report):
    item = "utilization at the start of placement"
    target = need(targets, "target", "[utilization]")
    tolerance = need(targets, "floorplan_tolerance", "[utilization]")
    stage, percent, detail = measure_utilization(block)
    source = "this database"
    if stage != "floorplan":
        candidates = [start] if start else start_database(path, level)
        found = next((candidate for candidate in candidates if os.path.isfile(candidate)), None)
        if found is None:
            report.result(False, item, f"no floorplan database found ({', '.join(candidates)})")
            return
        database = odb.dbDatabase.create()
        if odb.read_db(database, found) is None or database.getChip() is None:
            report.result(False, item, f"cannot read {found}")
            return
        first = database.getChip().getBlock()
        faults = []
        if first.getName() != block.getName():
            faults.append(f"{found} holds {first.getName()}, not {block.getName()}")
        if first.getDieArea().dx() != block.getDieArea().dx() or first.getDieArea().dy() != block.getDieArea().dy():
            faults.append(f"{found} has another die")
        if os.path.getmtime(found) > os.path.getmtime(path):
            faults.append(f"{found} is newer than {path}")
        first_stage, percent, detail = measure_utilization(first)
        if first_stage != "floorplan":
            faults.append(f"{found} is already placed")
        if faults:
            report.result(False, item, "; ".join(faults))
            return
        source = found
    ok = abs(percent - target) <= tolerance
    report.result(ok, item, f"{detail}, target {target} +- {tolerance}, from {source}")


def check_utilization(block, targets, path, level, start, report):
    stage, percent, detail = measure_utilization(block)
    if targets.get("report_only"):
        report.note("utilization", f"{detail}, {stage}, no target at this level")
        return stage
    check_start_utilization(block, targets, path, level, start, report)
    if stage != "floorplan":
        ceiling = need(targets, "placed_max", "[utilization]")
        floor = targets["target"] - targets["floorplan_tolerance"]
        report.result(floor <= percent <= ceiling, "utilization", f"{detail}, {stage}, allowed {floor} to {ceiling}")
    return stage


def pin_edges(block, box):
    die = block.getDieArea()
    edges = []
    if box.yMax() >= die.yMax():
        edges.append("north")
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.xMax() >= die.xMax():
        edges.append("east")
    if box.xMin() <= die.xMin():
        edges.append("west")
    return edges


def check_pins(block, rules, top_layer, supply_layer, report):
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            report.result(bool(boxes) and layers == {supply_layer}, f"supply pins {name}",
                          f"{len(boxes)} shapes on {', '.join(sorted(layers)) or 'no layer'}, wanted {supply_layer}")
            continue
        count += 1
        rule = next((rule for rule in rules if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule["ports"])), None)
        if rule is None:
            wrong.append(f"{name} matches no pin rule")
        elif not boxes:
            wrong.append(f"{name} has no placed pin")
        else:
            for box in boxes:
                layer = box.getTechLayer().getName()
                if rule["edge"] not in pin_edges(block, box):
                    wrong.append(f"{name} is not on the {rule['edge']} edge")
                if layer not in rule["layers"] or layer_number(layer) > layer_number(top_layer):
                    wrong.append(f"{name} is on {layer}")
                if "span" in rule:
                    dbu = block.getDbUnitsPerMicron()
                    low, high = ((box.yMin(), box.yMax()) if rule["edge"] in ("east", "west")
                                 else (box.xMin(), box.xMax()))
                    if low < rule["span"][0] * dbu or high > rule["span"][1] * dbu:
                        wrong.append(f"{name} lies outside {rule['span'][0]} to {rule['span'][1]} um")
    report.result(count > 0 and not wrong, "pin sides and layers",
                  f"{count} signal pins" + ("" if not wrong else f", {len(wrong)} wrong: {'; '.join(wrong[:5])}"))


def pin_side(inst):
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    offsets = [((term.getBBox().xMin() + term.getBBox().xMax()) / 2 - centre)
               for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
    mean = sum(offsets) / max(len(offsets), 1)
    return "east" if mean > 0 else "west"


def check_macros(block, database, rules, report):
    grid = database.getTech().getManufacturingGrid()
    core = block.getCoreArea()
    for rule in rules:
        master = rule["master"]
        insts = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
        report.result(len(insts) == rule["count"], f"macros {master}", f"{len(insts)} found, {rule['count']} wanted")
        if not insts:
            continue
        problems = []
        for inst in insts:
            box = inst.getBBox()
            if inst.getPlacementStatus() not in ("FIXED", "LOCKED", "FIRM"):
                problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
            if box.xMin() % grid or box.yMin() % grid:
                problems.append(f"{inst.getName()} is off the manufacturing grid")
            if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
                problems.append(f"{inst.getName()} leaves the core")
            edge_gap = round(rule.get("edge_gap_um", 0.0) * block.getDbUnitsPerMicron())
            if rule.get("edge") == "south" and not 0 <= box.yMin() - core.yMin() <= edge_gap:
                problems.append(f"{inst.getName()} is not on the south edge of the core")
        for first in range(len(insts)):
            for second in range(first + 1, len(insts)):
                a = insts[first].getBBox()
                b = insts[second].getBBox()
                if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                    problems.append(f"{insts[first].getName()} overlaps {insts[second].getName()}")
                # Clearance between outlines, where the rule asks for one
                gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), b.yMin() - a.yMax(), a.yMin() - b.yMax())
                if "min_gap_um" in rule and 0 <= gap < round(rule["min_gap_um"] * block.getDbUnitsPerMicron()):
                    problems.append(f"{insts[first].getName()} and {insts[second].getName()} stand "
                                    f"{gap / block.getDbUnitsPerMicron():.3f} um apart")
        report.result(not problems, f"macro placement {master}", "fixed, on grid, in the core, no overlap"
                      + (f", at least {rule['min_gap_um']} um apart" if "min_gap_um" in rule else "")
                      if not problems else "; ".join(problems[:5]))

        # Columns in pairs whose pin edges face each other
        if rule.get("arrangement") == "facing_pairs":
            columns = {}
            for inst in insts:
                columns.setdefault(inst.getBBox().xMin(), []).append(inst)
            ordered = [columns[x] for x in sorted(columns)]
            faults = []
            if len(ordered) % 2:
                faults.append(f"{len(ordered)} columns, not pairs")
            for k, column in enumerate(ordered):
                wanted = "east" if k % 2 == 0 else "west"
                for inst in column:
                    if pin_side(inst) != wanted:
                        faults.append(f"{inst.getName()} ({inst.getOrient()}) has pins {pin_side(inst)}, wanted {wanted}")
            orients = " ".join(column[0].getOrient() for column in ordered)
            report.result(not faults, f"macro orientation {master}",
                          f"{len(ordered)} columns, orientations {orients}" if not faults else "; ".join(faults[:5]))


def wire_layers(net):
    wire = net.getWire()
    if wire is None:
        return set()
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def check_routing(block, config, limits, report):
    top_layer = limits["routing"]["top_layer"]
    flow_top = make_setting(config, "MAX_ROUTING_LAYER")
    flow_bottom = make_setting(config, "MIN_ROUTING_LAYER")
    report.result(flow_top == top_layer, "routing layers in the flow",
                  f"MAX_ROUTING_LAYER {flow_top}, MIN_ROUTING_LAYER {flow_bottom}, limit {top_layer}")
    high = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        high |= {layer for layer in wire_layers(net) if (layer_number(layer) or 0) > layer_number(top_layer)}
    if routed:
        report.result(not high, "signal wiring layers", f"{routed} routed nets, none above {top_layer}"
                      if not high else f"wires on {', '.join(sorted(high))}")
    else:
        report.note("signal wiring layers", "no signal wiring yet, not judged")


def keepout_rect(block, rule):
    # A keep-out is a rectangle in um, or a size at a corner of the die
    dbu = block.getDbUnitsPerMicron()
    if "rect" in rule:
        return tuple(round(value * dbu) for value in rule["rect"])
    die = block.getDieArea()
    width, height = (round(value * dbu) for value in need(rule, "size", "[[keepouts]]"))
    corner = need(rule, "corner", "[[keepouts]]")
    x0 = die.xMax() - width if "east" in corner else die.xMin()
    y0 = die.yMax() - height if "north" in corner else die.yMin()
    return x0, y0, x0 + width, y0 + height


def wire_boxes(wire):
    # Every shape of a net's routing: segments at their width, patches and vias, each with its layer
    # or its via's name
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName() if via else "via"
            else:
                name = shape.getTechLayer().getName()
            yield name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def check_keepouts(block, rules, report):
    tech_layers = [layer for layer in block.getDataBase().getTech().getLayers() if layer.getType() == "ROUTING"]
    routed = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire()]
    for rule in rules:
        x0, y0, x1, y1 = keepout_rect(block, rule)
        dbu = block.getDbUnitsPerMicron()
        item = f"keep-out {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f}"

        def overlaps(box):
            return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()

        def covers(box):
            return box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1

        # Cells, rows, blockages and obstructions
        faults = []

        def summary(what, names):
            if names:
                first = ", ".join(list(dict.fromkeys(names))[:3])
                faults.append(f"{len(names)} {what} inside ({first})")

        summary("instances", [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox())])
        summary("rows", [row.getName() for row in block.getRows() if overlaps(row.getBBox())])
        if not any(covers(blockage.getBBox()) and not blockage.isSoft() for blockage in block.getBlockages()):
            faults.append("no hard placement blockage over it")
        obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                      if covers(obstruction.getBBox())}
        missing = [layer.getName() for layer in tech_layers if layer.getName() not in obstructed]
        if missing:
            faults.append(f"no routing obstruction on {', '.join(missing)}")

        # Pins, supply wiring and fill
        summary("pins", [bterm.getName() for bterm in block.getBTerms()
                         if any(overlaps(box) for pin in bterm.getBPins() for box in pin.getBoxes())])
        supply = []
        for net in block.getNets():
            for swire in net.getSWires():
                supply += [f"{net.getName()} on {box.getTechLayer().getName() if box.getTechLayer() else 'via'}"
                           for box in swire.getWires() if overlaps(box)]
        summary("supply shapes", supply)
        fills = []
        for fill in block.getFills():
            if overlaps(fill.getRect()):
                fills.append(fill.getTechLayer().getName())
        summary("fill shapes", fills)

        # Signal wires and vias
        wired = []
        for net in routed:
            for layer, left, bottom, right, top in wire_boxes(net.getWire()):
                if left < x1 and x0 < right and bottom < y1 and y0 < top:
                    wired.append(f"{net.getName()} on {layer}")
        summary("signal wire and via shapes", wired)
        scope = (f"{len(routed)} routed nets" if routed else "no signal wiring yet") + \
            f", {len(list(block.getFills()))} fill shapes"
        report.result(not faults, item, f"empty on every layer ({scope})" if not faults else "; ".join(faults))


def uncovered(low, high, covered):
    # Length of low..high that none of the covered intervals hides
    length = 0
    position = low
    for start, end in sorted(covered):
        if start > position:
            length += min(start, high) - position
        position = max(position, end)
        if position >= high:
            return length
    return length + max(0, high - position)


def check_channels(block, rules, keepouts, report):
    # Measure the channels around each partition, to the nearest object that faces it: another
    # partition, a macro of the listed kinds or a keep-out. The die edge bounds no channel.
    dbu = block.getDbUnitsPerMicron()
    partition = need(rules, "partition", "[channels]")
    limit = need(rules, "max_width", "[channels]")
    wanted = need(rules, "count", "[channels]")
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == partition),
                   key=lambda inst: inst.getName())
    others = [(inst.getName(), inst.getMaster().getName(), inst.getBBox()) for inst in block.getInsts()
              if inst.getMaster().getName() in need(rules, "macros", "[channels]")]
    areas = [("keep-out", "keep-out", keepout_rect(block, rule)) for rule in keepouts]
    if not lanes:
        report.result(False, "channels", f"no {partition} instance placed")
        return

    def edges(box):
        return box if isinstance(box, tuple) else (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    channels = {}
    for lane in lanes:
        lx0, ly0, lx1, ly1 = edges(lane.getBBox())
        objects = [(other.getName(), "lane", edges(other.getBBox())) for other in lanes if other != lane]
        objects += [(name, kind, edges(box)) for name, kind, box in others + areas]
        for direction in ("east", "west", "north", "south"):
            facing = []
            for name, kind, (ox0, oy0, ox1, oy1) in objects:
                if direction in ("east", "west"):
                    span = (max(ly0, oy0), min(ly1, oy1))
                    gap = ox0 - lx1 if direction == "east" else lx0 - ox1
                    beyond = ox0 >= lx0 if direction == "east" else ox1 <= lx1
                else:
                    span = (max(lx0, ox0), min(lx1, ox1))
                    gap = oy0 - ly1 if direction == "north" else ly0 - oy1
                    beyond = oy0 >= ly0 if direction == "north" else oy1 <= ly1
                if span[0] < span[1] and beyond:
                    facing.append((gap, name, kind, span))
            facing.sort()

            # An object bounds the channel where no nearer object stands in front of it
            covered = []
            for gap, name, kind, (low, high) in facing:
                visible = uncovered(low, high, covered)
                covered.append((low, high))
                if visible <= 0:
                    continue
                if kind == "lane":
                    label = "bus" if direction in ("north", "south") else "column"
                    key = (label, ) + tuple(sorted((lane.getName(), name)))
                elif kind == "keep-out":
                    label = "east" if direction == "east" else f"keep-out {direction}"
                    key = (label, lane.getName(), name)
                else:
                    label = "west" if direction == "west" else f"{kind} {direction}"
                    key = (label, lane.getName(), kind)
                channels.setdefault(key, []).append(gap)

    # Judge each channel by its widest and narrowest point
    counts = {}
    for key in sorted(channels):
        label = key[0]
        counts[label] = counts.get(label, 0) + 1
        widest = max(channels[key]) / dbu
        narrowest = min(channels[key]) / dbu
        ok = label in wanted and 0 <= narrowest and widest <= limit
        detail = f"{narrowest:.3f} um" if widest == narrowest else f"{narrowest:.3f} to {widest:.3f} um"
        reason = "" if label in wanted else ", not an expected channel"
        report.result(ok, f"channel {label} {key[1]} to {key[2]}", f"{detail}, limit {limit} um{reason}")
    found = ", ".join(f"{label} {counts.get(label, 0)}" for label in sorted(set(wanted) | set(counts)))
    report.result(all(counts.get(label, 0) == number for label, number in wanted.items()),
                  "channel count", f"{found}, wanted {', '.join(f'{label} {number}' for label, number in sorted(wanted.items()))}")


def next_link(net, flops, depth=64):
    # Find the scan input or scan output that a net reaches through repeaters, with the inversions on the way.
    # Hold repair of the shift paths can string a dozen or more buffers between two flops.
    found = []
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in flops:
            found.append(("flop", iterm.getInst(), 0))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName(), 0))
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock() and re.fullmatch(r"scan_in(\[\d+\])?", iterm.getMTerm().getName()):
            found.append(("block", iterm, 0))
    if depth > 0:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal() or not REPEATER.match(inst.getMaster().getName()):
                continue
            output = inst.findITerm("Y").getNet()
            if output is None:
                continue
            inverting = inst.getMaster().getName().startswith("INV")
            found += [(kind, target, count + inverting) for kind, target, count in next_link(output, flops, depth - 1)]
    return found


def trace_chain(start_net, flops, blocks):
    # A chain may run through a hardened block, from its scan input to the scan output of the same index
    chain = []
    inversions = 0
    net = start_net
    for _ in range(len(flops) + 1):
        links = next_link(net, flops)
        if len(links) != 1:
            return chain, inversions, f"{'branches' if links else 'stops'} at net {net.getName()}"
        kind, target, count = links[0]
        inversions += count
        if kind == "port":
            return chain, inversions, target
        if kind == "block":
            inst = target.getInst()
            blocks.append(f"{inst.getName()}/{target.getMTerm().getName()}")
            output = inst.findITerm(target.getMTerm().getName().replace("scan_in", "scan_out"))
            net = output.getNet() if output else None
            if net is None:
                return chain, inversions, f"stops at {inst.getName()}"
            continue
        chain.append(target.getName())
        inversions += 1
        net = target.findITerm("QN").getNet()
        if net is None:
            return chain, inversions, "stops at an open output"
    return chain, inversions, "does not end"


def check_scan(block, rules, stage, report):
    flops = {}
    unscanned = []
    enable = block.findBTerm("scan_en")
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            flops[inst.getName()] = inst
        elif re.match(r"^(DFF|DHL|DLL|SDFL)", name):
            unscanned.append(f"{inst.getName()} ({name})")
    report.result(bool(flops) and not unscanned, "scan flops",
                  f"{len(flops)} scan flops, {len(unscanned)} flops off scan" + (f": {'; '.join(unscanned[:3])}" if unscanned else ""))

    # Scan enables reach the port through repeaters only
    loose = 0
    for inst in flops.values():
        net = inst.findITerm("SE").getNet()
        for _ in range(32):
            if net is None or any(bterm == enable for bterm in net.getBTerms()):
                break
            source = driver(net)
            net = source.getInst().findITerm("A").getNet() if source and REPEATER.match(source.getInst().getMaster().getName()) else None
        if net is None:
            loose += 1
    report.result(enable is not None and loose == 0, "scan enable", f"{len(flops) - loose} of {len(flops)} SE pins reach scan_en")

    if stage != "placed":
        report.note("scan chains", "not stitched before global placement, not judged")
        return

    # Trace each chain from its scan input
    domain = {name: clock_root(inst.findITerm("CLK")) for name, inst in flops.items()}
    asynchronous = set(rules.get("async_inputs", []))
    inputs = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in(\[\d+\])?", bterm.getName())),
                    key=lambda bterm: int(re.sub(r"\D", "", bterm.getName()) or 0))
    seen = {}
    for bterm in inputs:
        index = re.sub(r"\D", "", bterm.getName())
        blocks = []
        chain, inversions, end = ([], 0, "no net") if bterm.getNet() is None else trace_chain(bterm.getNet(), flops, blocks)
        faults = []
        if end != f"scan_out[{index}]" and end != "scan_out":
            faults.append(f"ends at {end}")
        if not chain and not blocks:
            faults.append("holds no flop")
        if len(chain) > rules["max_length"]:
            faults.append(f"{len(chain)} flops, over {rules['max_length']}")
        clocks = {domain[name] for name in chain}
        if len(clocks) > 1 or None in clocks:
            faults.append(f"clocks {sorted(str(clock) for clock in clocks)}")
        if inversions % 2:
            faults.append("inverts end to end")
        for name in chain:
            if name in seen:
                faults.append(f"{name} also on chain {seen[name]}")
            seen[name] = index
        if chain and not blocks:
            last = flops[chain[-1]]
            sources = fanin_sources(last.findITerm("D"))
            if any((source.startswith("port:") and source[5:] in asynchronous) or
                   (source in domain and domain[source] != domain[chain[-1]]) for source in sources):
                faults.append(f"ends on synchronizer first stage {chain[-1]}")
        through = f", through {', '.join(blocks)}" if blocks else ""
        report.result(not faults, f"scan chain {bterm.getName()}",
                      f"{len(chain)} flops on {', '.join(sorted(str(clock) for clock in clocks)) or 'no clock'}{through}, ends at {end}"
                      if not faults else "; ".join(faults))
    report.result(len(inputs) == rules["chains"], "scan chain count", f"{len(inputs)} chains, {rules['chains']} wanted")
    off = [name for name in flops if name not in seen]
    report.result(not off, "scan coverage", f"{len(seen)} of {len(flops)} scan flops on a chain"
                  + (f", off: {', '.join(off[:3])}" if off else ""))


def inspect(level, path, start=None):
    import odb as module

    global odb
    odb = module
    report = Report()
    targets_path = os.path.join(ROOT, "flow", level, "floorplan.toml")
    with open(targets_path, "rb") as handle:
        targets = tomllib.load(handle)
    with open(os.path.join(ROOT, targets["limits"]), "rb") as handle:
        limits = tomllib.load(handle)
    config = os.path.join(ROOT, targets["config"])

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None or database.getChip().getBlock() is None:
        print(f"check_floorplan: FAIL cannot read a design from {path}", flush=True)
        return 1
    block = database.getChip().getBlock()
    print(f"check_floorplan: reading {path}, design {block.getName()}, {len(block.getInsts())} instances", flush=True)

    try:
        stage = check_utilization(block, need(targets, "utilization", targets_path), path, level, start, report)
        check_pins(block, need(targets, "pins", targets_path), limits["routing"]["top_layer"],
                   limits["routing"]["top_supply_layer"], report)
        check_macros(block, database, need(targets, "macros", targets_path), report)
        check_routing(block, config, limits, report)

        # Keep-outs and channels, which a level without them lists as empty
        keepouts = need(targets, "keepouts", targets_path)
        if keepouts:
            check_keepouts(block, keepouts, report)
        else:
            report.note("keep-outs", "none at this level")
        channels = need(targets, "channels", targets_path)
        if channels:
            check_channels(block, channels, keepouts, report)
        else:
            report.note("channels", "no partitions at this level")

        check_scan(block, need(targets, "scan", targets_path), stage, report)
    except KeyError as error:
        report.result(False, "targets", error.args[0])

    print(f"check_floorplan: {'PASS' if report.failed == 0 else 'FAIL'} ({report.failed} failed)", flush=True)
    return 1 if report.failed else 0


def main():
    if len(sys.argv) in (4, 5) and sys.argv[1] == "--inspect":
        sys.exit(inspect(*sys.argv[2:]))

    parser = argparse.ArgumentParser(description="hold a level's database to its floorplan and scan targets")
    parser.add_argument("--level", required=True, help="level folder under flow/, such as lane")
    parser.add_argument("--start", help="floorplan database that placement started from, if not beside the database")
    parser.add_argument("database", help=".odb of the floorplan or of a later stage of the level")
    arguments = parser.parse_args()

    targets = os.path.join(ROOT, "flow", arguments.level, "floorplan.toml")
    for path, what in ((targets, "targets"), (arguments.database, "database")):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"check_floorplan: FAIL cannot read the {what} {path}")
            sys.exit(1)

    # Read the database in an openroad session of its own, and pass its lines on as they come
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
               "--inspect", arguments.level, os.path.abspath(arguments.database)]
    if arguments.start:
        command.append(os.path.abspath(arguments.start))
    lines = []
    other = []
    with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            line = line.rstrip("\n")
            if line.startswith("check_floorplan:"):
                print(line, flush=True)
                lines.append(line)
            else:
                other.append(line)
        returncode = process.wait(timeout=1800)
    verdict = lines[-1] if lines else ""
    if returncode != 0 or not re.match(r"check_floorplan: (PASS|FAIL) \(", verdict):
        if not verdict.startswith("check_floorplan: FAIL"):
            detail = [line for line in other if "rror" in line or "ignal" in line or "Traceback" in line][:3] or other[-3:]
            print(f"check_floorplan: FAIL the check did not finish (exit {returncode}): {' | '.join(detail)}")
        sys.exit(1)
    sys.exit(0 if verdict.startswith("check_floorplan: PASS") else 1)


if __name__ == "__main__":
    main()
