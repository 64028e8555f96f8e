# Pin order of a level
import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGES = ("west", "south", "east", "north")
TITLES = {"lane": "Lane pin order", "projector": "Projector pin order"}


def say(message):
    print(f"pin_order: {message}", flush=True)


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


# Name a database by its place under build/, as the Makefile writes it
def shown_path(path):
    path = os.path.abspath(path)
    match = re.search(r"(?:^|/)(build/.*)$", path)
    return match.group(1) if match else os.path.relpath(path, ROOT)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def port_key(name):
    match = re.fullmatch(r"([^\[]*)(?:\[(\d+)\])?", name)
    return (match.group(1), int(match.group(2) or -1)) if match else (name, -1)


def edge_of(die, box):
    touching = []
    if box.xMin() <= die.xMin():
        touching.append("west")
    if box.yMin() <= die.yMin():
        touching.append("south")
    if box.xMax() >= die.xMax():
        touching.append("east")
    if box.yMax() >= die.yMax():
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def keepout_rect(die, dbu, rule):
    if "rect" in rule:
        return tuple(round(value * dbu) for value in rule["rect"])
    width, height = (round(value * dbu) for value in rule["size"])
    x0 = die.xMax() - width if "east" in rule["corner"] else die.xMin()
    y0 = die.yMax() - height if "north" in rule["corner"] else die.yMin()
    return x0, y0, x0 + width, y0 + height


def read_pins(block):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    pins = []
    supplies = []
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies.append((bterm.getName(), sorted({box.getTechLayer().getName() for box in boxes}), len(boxes)))
            continue
        entry = {"name": bterm.getName(), "direction": bterm.getIoType().lower(), "boxes": boxes}
        if len(boxes) == 1:
            box = boxes[0]
            entry["edge"] = edge_of(die, box)
            entry["layer"] = box.getTechLayer().getName()
            entry["x"] = (box.xMin() + box.xMax()) / 2 / dbu
            entry["y"] = (box.yMin() + box.yMax()) / 2 / dbu
        pins.append(entry)
    return pins, supplies


def check_pins(block, pins, rules, keepouts):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    faults = []
    blocked = [keepout_rect(die, dbu, rule) for rule in keepouts]
    for pin in pins:
        name = pin["name"]
        rule = next((rule for rule in rules if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule["ports"])), None)
        if rule is None:
            faults.append(f"{name} matches no pin rule")
            continue
        if len(pin["boxes"]) != 1:
            faults.append(f"{name} has {len(pin['boxes'])} placed shapes, not one")
            continue
        if pin["edge"] is None:
            faults.append(f"{name} does not touch exactly one edge of the die")
        elif pin["edge"] != rule["edge"]:
            faults.append(f"{name} is on the {pin['edge']} edge, not the {rule['edge']} edge")
        if pin["layer"] not in rule["layers"]:
            faults.append(f"{name} is on {pin['layer']}, not {' or '.join(rule['layers'])}")
        along = pin["y"] if rule["edge"] in ("west", "east") else pin["x"]
        if "span" in rule and not rule["span"][0] <= along <= rule["span"][1]:
            faults.append(f"{name} at {along:.3f} um lies outside {rule['span'][0]} to {rule['span'][1]} um")

        # Hold every pin clear of the keep-outs along its edge, as well as out of them
        box = pin["boxes"][0]
        for x0, y0, x1, y1 in blocked:
            if pin["edge"] in ("west", "east"):
                overlap = box.yMax() > y0 and box.yMin() < y1 and (x0 <= die.xMin() if pin["edge"] == "west" else x1 >= die.xMax())
            else:
                overlap = box.xMax() > x0 and box.xMin() < x1 and (y0 <= die.yMin() if pin["edge"] == "south" else y1 >= die.yMax())
            if overlap:
                faults.append(f"{name} lies beside the keep-out at {x0 / dbu:.1f}, {y0 / dbu:.1f} to {x1 / dbu:.1f}, {y1 / dbu:.1f} um")
    return faults


def order_pins(pins):
    # Number the pins of each edge from its west or south end
    ordered = {edge: [] for edge in EDGES}
    for pin in pins:
        ordered[pin["edge"]].append(pin)
    for edge, members in ordered.items():
        members.sort(key=lambda pin: (pin["y"] if edge in ("west", "east") else pin["x"], port_key(pin["name"])))
        for index, pin in enumerate(members, 1):
            pin["order"] = index
    return ordered


def bus_summary(members):
    groups = []
    for pin in members:
        base = port_key(pin["name"])[0]
        if groups and groups[-1][0] == base:
            groups[-1][1].append(pin)
        else:
            groups.append((base, [pin]))
    return groups


def bit_range(members):
    bits = [port_key(pin["name"])[1] for pin in members]
    if bits == [-1]:
        return ""
    step = 1 if bits[-1] >= bits[0] else -1
    if bits == list(range(bits[0], bits[-1] + step, step)):
        return f"{bits[0]} to {bits[-1]}" if len(bits) > 1 else f"{bits[0]}"
    return '"' + " ".join(str(bit) for bit in bits) + '"'


def write_page(path, level, database, block, ordered, supplies, rules_path):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / dbu
    height = (die.yMax() - die.yMin()) / dbu
    title = TITLES.get(level, f"{level} pin order")
    count = sum(len(members) for members in ordered.values())
    lines = [title, "=" * len(title), ""]
    lines += [
        f"The {block.getName()} block is {width:.3f} um wide and {height:.3f} um tall, with {count} signal pins.",
        "Every pin is placed at floorplan, so the floorplan and final databases hold the same pins.",
        "Positions are pin centres in um from the block's lower left corner, and the order runs from the",
        "west end of the north and south edges and from the south end of the east and west edges.",
        "",
        f"This page is generated by ``scripts/pin_order.py`` (``make pin-orders``) from ``{database}``, after",
        f"every pin was checked against the pin rules of ``{rules_path}``. Do not edit it by hand.",
        "",
        "Groups",
        "------",
        "",
        "Each row is one port or bus, in order along its edge.",
        "",
        ".. csv-table::",
        '   :header: Edge, Port, Direction, Bits, Layer, "From (um)", "To (um)", Order',
        "",
    ]
    for edge in EDGES:
        for base, members in bus_summary(ordered[edge]):
            along = [pin["y"] if edge in ("west", "east") else pin["x"] for pin in members]
            directions = "/".join(sorted({pin["direction"] for pin in members}))
            layers = "/".join(sorted({pin["layer"] for pin in members}))
            orders = f"{members[0]['order']} to {members[-1]['order']}" if len(members) > 1 else f"{members[0]['order']}"
            lines.append(f"   {edge}, ``{base}``, {directions}, {bit_range(members)}, {layers}, {min(along):.3f}, {max(along):.3f}, {orders}")
    lines.append("")
    if supplies:
        lines += ["Supply pins are not listed in the tables. They are "
                  + ", ".join(f"{name} ({shapes} shapes on {'/'.join(layers) or 'no layer'})" for name, layers, shapes in supplies)
                  + ".", ""]
    for edge in EDGES:
        members = ordered[edge]
        if not members:
            continue
        heading = f"{edge.capitalize()} edge"
        lines += [heading, "-" * len(heading), ""]
        lines += [".. csv-table::",
                  '   :header: Order, Port, Direction, Layer, "x (um)", "y (um)"',
                  "   :widths: 8, 30, 12, 10, 14, 14",
                  ""]
        for pin in members:
            lines.append(f"   {pin['order']}, ``{pin['name']}``, {pin['direction']}, {pin['layer']}, {pin['x']:.3f}, {pin['y']:.3f}")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="write and check the pin order of a level's database")
    parser.add_argument("--level", required=True, help="level folder under flow/, such as lane")
    parser.add_argument("--rules", help="pin rules (TOML with [[pins]] and [[keepouts]]), by default flow/LEVEL/floorplan.toml")
    parser.add_argument("--out", help="page to write, by default doc/pin_order_LEVEL.rst")
    parser.add_argument("database", help=".odb of the level's floorplan or a later stage")
    arguments = parser.parse_args()

    # Read the rules and the database
    rules_path = arguments.rules or os.path.join(ROOT, "flow", arguments.level, "floorplan.toml")
    out = arguments.out or os.path.join(ROOT, "doc", f"pin_order_{arguments.level}.rst")
    if not os.path.isfile(rules_path):
        stop(f"missing rules {rules_path}")
    with open(rules_path, "rb") as handle:
        targets = tomllib.load(handle)
    rules = targets.get("pins")
    if not rules:
        stop(f"{rules_path} has no [[pins]] rule")
    for rule in rules:
        for key in ("ports", "edge", "layers"):
            if key not in rule:
                stop(f"a [[pins]] rule of {rules_path} has no {key}")
        if rule["edge"] not in EDGES:
            stop(f"unknown edge {rule['edge']} in {rules_path}")
    keepouts = targets.get("keepouts", [])
    if not os.path.isfile(arguments.database) or os.path.getsize(arguments.database) == 0:
        stop(f"missing or empty database {arguments.database}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None or database.getChip() is None:
        stop(f"cannot read a design from {arguments.database}")
    block = database.getChip().getBlock()
    say(f"reading {arguments.database}, design {block.getName()}, {len(block.getBTerms())} ports")

    # Check every signal pin against its rule
    pins, supplies = read_pins(block)
    if not pins:
        stop("no signal port")
    faults = check_pins(block, pins, rules, keepouts)
    for fault in faults:
        say(f"wrong pin: {fault}")
    wrong = {fault.split()[0] for fault in faults}
    if faults:
        stop(f"{len(wrong)} of {len(pins)} signal pins break the rules of {shown_path(rules_path)}, so {out} was not written")
    say(f"{len(pins)} signal pins follow {plural(len(rules), 'rule')} and {plural(len(keepouts), 'keep-out')} of {shown_path(rules_path)}")

    # Write the page
    ordered = order_pins(pins)
    for edge in EDGES:
        if ordered[edge]:
            say(f"{edge} edge: {len(ordered[edge])} pins on {', '.join(sorted({pin['layer'] for pin in ordered[edge]}))}")
    write_page(out, arguments.level, shown_path(arguments.database), block, ordered, supplies, shown_path(rules_path))
    say(f"PASS: wrote {out}")


if __name__ == "__main__":
    main()
