#!/usr/bin/env python3
# SLVT share of a level's standard cells
import argparse
import gzip
import json
import re
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PERCENT = 28
CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "assign",
    "parameter", "localparam", "defparam", "integer", "genvar", "real",
}
BEHAVIOURAL = {"always", "initial", "function", "task", "generate", "specify", "always_ff", "always_comb"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z0-9_$]+|[0-9][0-9_]*'?[sS]?[bBoOdDhH]?[0-9a-fA-FxXzZ_]*|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r'"(?:\\.|[^"\\])*"', '""', text)
    return TOKEN.findall(text)


def skip_group(items, index, opening, closing):
    # Step past a balanced group that starts at items[index]
    if index >= len(items) or items[index] != opening:
        raise NetlistError(f"expected '{opening}' near token {index}")
    depth = 0
    while index < len(items):
        if items[index] == opening:
            depth += 1
        elif items[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError(f"unbalanced '{opening}'")


def skip_statement(items, index):
    depth = 0
    while index < len(items):
        token = items[index]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == ";" and depth == 0:
            return index + 1
        index += 1
    raise NetlistError("statement without ';'")


def parse(text):
    """Return the instance counts of each module, by type."""
    try:
        return parse_tokens(tokens(text))
    except IndexError:
        raise NetlistError("the netlist ends inside a statement") from None


def parse_tokens(items):
    modules = {}
    current = None
    index = 0
    while index < len(items):
        token = items[index]
        if current is None:
            if token in ("module", "macromodule"):
                current = items[index + 1].lstrip("\\")
                if current in modules:
                    raise NetlistError(f"module {current} is defined twice")
                modules[current] = Counter()
                index = skip_statement(items, index + 2)
            else:
                index += 1
            continue
        if token == "endmodule":
            current = None
            index += 1
        elif token in DECLARATIONS or token == ";":
            index = skip_statement(items, index)
        elif token in BEHAVIOURAL:
            raise NetlistError(f"module {current} holds '{token}', so it is no gate-level netlist")
        else:
            cell_type = token.lstrip("\\")
            index += 1
            if items[index] == "#":
                index = skip_group(items, index + 1, "(", ")")
            while True:
                index += 1
                if items[index] == "[":
                    index = skip_group(items, index, "[", "]")
                index = skip_group(items, index, "(", ")")
                modules[current][cell_type] += 1
                if items[index] == ";":
                    index += 1
                    break
                if items[index] != ",":
                    raise NetlistError(f"unexpected '{items[index]}' after an instance of {cell_type}")
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    return modules


def flatten(modules, name, memo):
    if name in memo:
        if memo[name] is None:
            raise NetlistError(f"module {name} instantiates itself")
        return memo[name]
    memo[name] = None
    leaves = Counter()
    for cell_type, count in modules[name].items():
        if cell_type in modules:
            for leaf, leaf_count in flatten(modules, cell_type, memo).items():
                leaves[leaf] += leaf_count * count
        else:
            leaves[cell_type] += count
    memo[name] = leaves
    return leaves


def design_macros(top, design):
    if design is None:
        for path in sorted((ROOT / "designs").glob("*.json")):
            if json.loads(path.read_text()).get("top") == top:
                design = path
                break
    if design is None:
        raise NetlistError(f"no design description names {top} as its top, so its macros are unknown (give --design)")
    return set(json.loads(Path(design).read_text()).get("macros") or []), design


def main():
    parser = argparse.ArgumentParser(description="Share of ASAP7 SLVT (_SL) standard cells in a Verilog netlist")
    parser.add_argument("netlist", help="Verilog netlist, optionally gzipped")
    parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
    parser.add_argument("--design", help="design description that lists the macros (default: the one whose top matches)")
    options = parser.parse_args()

    # Read the netlist
    path = Path(options.netlist)
    print(f"slvt_share: reading {path}")
    try:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        modules = parse(text)
        if not modules:
            raise NetlistError("no module found")
        used = {cell_type for counts in modules.values() for cell_type in counts}
        tops = [name for name in modules if name not in used]
        top = options.top or (tops[0] if len(tops) == 1 else None)
        if top is None:
            raise NetlistError(f"{len(tops)} candidate top modules ({', '.join(tops[:5])}), give --top")
        if top not in modules:
            raise NetlistError(f"no module {top}")
        leaves = flatten(modules, top, {})
        macros, design = design_macros(top, options.design)
    except (OSError, EOFError, UnicodeError, NetlistError, ValueError) as error:
        print(f"slvt_share: FAIL: cannot read {path}: {error}")
        return 1
    print(f"slvt_share: top {top}, {len(modules)} module(s), macros from {design}")

    # Sort the leaf cells
    by_vt = Counter()
    physical = Counter()
    excluded_macros = Counter()
    unknown = Counter()
    for cell_type, count in leaves.items():
        match = CELL.match(cell_type)
        if match and match.group("base").startswith(PHYSICAL_ONLY):
            physical[cell_type] += count
        elif match:
            by_vt[match.group("vt")] += count
        elif cell_type in macros:
            excluded_macros[cell_type] += count
        else:
            unknown[cell_type] += count
    if unknown:
        listed = ", ".join(f"{name} x{count}" for name, count in unknown.most_common(5))
        print(f"slvt_share: FAIL: {path} holds cells that are neither ASAP7 standard cells nor macros: {listed}")
        return 1
    total = sum(by_vt.values())
    if total == 0:
        print(f"slvt_share: FAIL: {path} holds no standard cells")
        return 1

    # Report the share of each threshold voltage
    print(f"  {'Vt':<6} {'cells':>8} {'share':>8}")
    for vt in ("R", "L", "SL", "SRAM"):
        print(f"  {vt:<6} {by_vt[vt]:>8} {100.0 * by_vt[vt] / total:>7.2f}%")
    print(f"  {'total':<6} {total:>8}")
    for name, count in sorted(excluded_macros.items()):
        print(f"  excluded macro {name} x{count}")
    print(f"  excluded physical-only cells: {sum(physical.values())}")

    share = Fraction(by_vt["SL"], total)
    verdict = "PASS" if share * 100 <= LIMIT_PERCENT else "FAIL"
    print(f"slvt_share {top}: {verdict}: SLVT {by_vt['SL']} of {total} standard cells, "
          f"{float(share * 100):.2f}% against a limit of {LIMIT_PERCENT}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
