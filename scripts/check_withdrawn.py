# Withdrawn macro check for netlists and databases
import argparse
import gzip
import os
import re
import subprocess
import sys

WITHDRAWN = ("fakeram7_256x256", "fakeram_256x128")
PATTERN = re.compile(r"(?<![A-Za-z0-9_$])(" + "|".join(WITHDRAWN) + r")(?![A-Za-z0-9_$])")


def check_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    if path.endswith((".def", ".def.gz")):
        if "COMPONENTS" not in text:
            raise ValueError("no COMPONENTS section, so this is no DEF")
        count = len(re.findall(r"^\s*-\s+\S+\s+\S+", text, re.M))
    else:
        if not re.search(r"^\s*module\s+\S+", text, re.M):
            raise ValueError("no module, so this is no netlist")
        count = len(re.findall(r"^\s*module\s", text, re.M))
    hits = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in PATTERN.finditer(line):
            hits.append(f"line {number}: {match.group(1)}")
    return count, hits


def check_database(path):
    # Read the database in an openroad session of its own
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--dump", path]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("COUNT ", "HIT "))]
    if result.returncode != 0 or not any(line.startswith("COUNT ") for line in lines):
        output = (result.stdout + result.stderr).strip().splitlines()
        detail = [line for line in output if "rror" in line or "ignal" in line][:2] or output[-2:]
        raise ValueError(f"openroad could not read it (exit {result.returncode}): " + " | ".join(detail))
    count = int(next(line for line in lines if line.startswith("COUNT ")).split()[1])
    hits = [line[4:] for line in lines if line.startswith("HIT ")]
    return count, hits


def dump_database(path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"cannot read {path}")
    block = database.getChip().getBlock()
    for library in database.getLibs():
        for master in library.getMasters():
            if master.getName() in WITHDRAWN:
                print(f"HIT library {library.getName()} holds master {master.getName()}")
    instances = block.getInsts()
    for instance in instances:
        if instance.getMaster().getName() in WITHDRAWN:
            print(f"HIT instance {instance.getName()} of {instance.getMaster().getName()}")
    print(f"COUNT {len(instances)}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--dump":
        dump_database(sys.argv[2])
        return

    parser = argparse.ArgumentParser(description="fail if a netlist, DEF or database holds a withdrawn macro")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.files:
        print(f"check_withdrawn: reading {path}")
        try:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise ValueError("missing or empty")
            if path.endswith(".odb"):
                count, hits = check_database(path)
                what = "instances"
            else:
                count, hits = check_text(path)
                what = "components" if ".def" in path else "modules"
        except (OSError, ValueError, UnicodeError, EOFError, subprocess.SubprocessError) as error:
            print(f"check_withdrawn: FAIL {path}: cannot read: {error}")
            failed = True
            continue
        if count == 0:
            print(f"check_withdrawn: FAIL {path}: no {what} found")
            failed = True
        elif hits:
            for hit in hits:
                print(f"check_withdrawn: FAIL {path}: {hit}")
            failed = True
        else:
            print(f"check_withdrawn: pass {path}: {count} {what}, no {' or '.join(WITHDRAWN)}")

    print("check_withdrawn: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
