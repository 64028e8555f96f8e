# Withdrawn macro removal from a platform copy
import argparse
import gzip
import os
import re
import struct
import sys


def identifier(names):
    alternatives = "|".join(re.escape(name) for name in names)
    return re.compile(r"(?<![A-Za-z0-9_$])(" + alternatives + r")(?![A-Za-z0-9_$])")


def read_bytes(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gz"):
        return gzip.decompress(data)
    return data


def write_bytes(path, data):
    if path.endswith(".gz"):
        # Write a fixed header time so that a rerun gives the same bytes
        data = gzip.compress(data, mtime=0)
    with open(path, "wb") as handle:
        handle.write(data)


def prune_lef(text, names):
    removed = []
    kept = []
    skipping = None
    properties = False
    macros_left = False
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            properties = True
        elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            properties = False
        if skipping is None and not properties and len(words) >= 2 and words[0] == "MACRO":
            if words[1] in names:
                skipping = words[1]
                removed.append(skipping)
                continue
            macros_left = True
        if skipping is not None:
            if len(words) >= 2 and words[0] == "END" and words[1] == skipping:
                skipping = None
            continue
        kept.append(line)
    if skipping is not None:
        raise ValueError(f"MACRO {skipping} has no END")
    return "".join(kept), removed, macros_left


def group_end(text, start):
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        elif char == '"':
            index = text.index('"', index + 1)
        index += 1
    raise ValueError("unbalanced braces")


def prune_liberty(text, names):
    cell = re.compile(r"^[ \t]*cell\s*\(\s*\"?([A-Za-z0-9_$]+)\"?\s*\)", re.M)
    removed = []
    pieces = []
    position = 0
    total = 0
    for match in cell.finditer(text):
        if match.start() < position:
            continue
        total += 1
        if match.group(1) not in names:
            continue
        end = group_end(text, match.end())
        pieces.append(text[position:match.start()])
        position = end
        removed.append(match.group(1))
    pieces.append(text[position:])
    return "".join(pieces), removed, total > len(removed)


def prune_verilog(text, names):
    module = re.compile(r"^[ \t]*(?:macro)?module\s+([A-Za-z0-9_$]+)", re.M)
    ending = re.compile(r"\bendmodule\b")
    removed = []
    pieces = []
    position = 0
    total = 0
    for match in module.finditer(text):
        if match.start() < position:
            continue
        total += 1
        if match.group(1) not in names:
            continue
        end = ending.search(text, match.end())
        if end is None:
            raise ValueError(f"module {match.group(1)} has no endmodule")
        pieces.append(text[position:match.start()])
        position = end.end()
        removed.append(match.group(1))
    pieces.append(text[position:])
    return "".join(pieces), removed, total > len(removed)


GDS_BGNSTR = 0x05
GDS_STRNAME = 0x06
GDS_ENDSTR = 0x07
GDS_SREF = 0x0A
GDS_AREF = 0x0B
GDS_SNAME = 0x12
GDS_ENDEL = 0x11


def gds_records(data):
    index = 0
    while index + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[index:index + 3])
        if length < 4:
            raise ValueError(f"bad GDS record at byte {index}")
        yield kind, data[index:index + length]
        index += length
        if kind == 0x04:
            return
    raise ValueError("GDS stream has no ENDLIB")


def gds_string(record):
    return record[4:].rstrip(b"\0").decode("ascii", "replace")


def prune_gds(data, names):
    removed = []
    output = []
    structure = None
    element = None
    for kind, record in gds_records(data):
        if structure is not None:
            structure.append(record)
            if kind == GDS_ENDSTR:
                if structure_name in names:
                    removed.append(structure_name)
                else:
                    output.extend(structure)
                structure = None
            elif kind == GDS_STRNAME:
                structure_name = gds_string(record)
            continue
        if kind == GDS_BGNSTR:
            structure = [record]
            structure_name = None
            continue
        output.append(record)

    # Drop references to removed structures, element by element
    final = []
    for record in output:
        kind = record[2]
        if element is not None:
            element.append(record)
            if kind == GDS_SNAME:
                target = gds_string(record)
            if kind == GDS_ENDEL:
                if target not in names:
                    final.extend(element)
                element = None
            continue
        if kind in (GDS_SREF, GDS_AREF):
            element = [record]
            target = None
            continue
        final.append(record)
    structures_left = any(record[2] == GDS_BGNSTR for record in final)
    return b"".join(final), removed, structures_left


def prune_text(text, pattern):
    removed = []
    kept = []
    for line in text.splitlines(keepends=True):
        if not pattern.search(line):
            kept.append(line)
            continue
        words = re.split(r"(\s+)", line)
        cleaned = "".join(word for word in words if not pattern.search(word))
        removed.extend(pattern.findall(line))
        if cleaned.strip() in ("", "\\"):
            continue
        kept.append(cleaned)
    return "".join(kept), removed


def kind_of(path, data):
    base = path[:-3] if path.endswith(".gz") else path
    extension = os.path.splitext(base)[1].lower()
    if extension in (".gds", ".gds2", ".gdsii"):
        return "gds"
    if b"\0" in data[:4096]:
        return "binary"
    if extension == ".lef":
        return "lef"
    if extension == ".lib":
        return "liberty"
    if extension in (".v", ".sv", ".vh", ".svh"):
        return "verilog"
    return "text"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", help="platform copy to prune in place")
    parser.add_argument("names", nargs="+", help="withdrawn macro names")
    arguments = parser.parse_args()

    names = set(arguments.names)
    pattern = identifier(names)
    raw_names = [name.encode() for name in names]
    changes = []

    for folder, _, files in sorted(os.walk(arguments.platform)):
        for file in sorted(files):
            path = os.path.join(folder, file)
            if os.path.islink(path):
                continue
            data = read_bytes(path)
            if not any(name in data for name in raw_names):
                continue
            kind = kind_of(path, data)
            relative = os.path.relpath(path, arguments.platform)
            if kind == "binary":
                sys.exit(f"kit_prune: {relative} is binary and names a withdrawn macro; no rule removes it")
            if kind == "gds":
                result, removed, left = prune_gds(data, names)
            else:
                text = data.decode("utf-8", "surrogateescape")
                if kind == "lef":
                    text, removed, left = prune_lef(text, names)
                elif kind == "liberty":
                    text, removed, left = prune_liberty(text, names)
                elif kind == "verilog":
                    text, removed, left = prune_verilog(text, names)
                else:
                    removed, left = [], True
                text, named = prune_text(text, pattern)
                removed += named
                result = text.encode("utf-8", "surrogateescape")
            if not removed:
                continue
            if not left:
                os.remove(path)
                changes.append(f"{relative}: deleted ({kind} of {', '.join(sorted(set(removed)))} only)")
            else:
                write_bytes(path, result)
                changes.append(f"{relative}: removed {', '.join(sorted(set(removed)))} ({kind})")

    # Check the result by content once more
    for folder, _, files in os.walk(arguments.platform):
        for file in files:
            path = os.path.join(folder, file)
            data = read_bytes(path)
            if any(name in data for name in raw_names):
                text = data.decode("utf-8", "replace")
                if pattern.search(text):
                    sys.exit(f"kit_prune: {os.path.relpath(path, arguments.platform)} still names a withdrawn macro")

    for line in changes:
        print(f"kit_prune: {line}")
    print(f"kit_prune: {len(changes)} files changed, withdrawn: {' '.join(sorted(names))}")


if __name__ == "__main__":
    main()
