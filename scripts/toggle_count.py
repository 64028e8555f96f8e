#!/usr/bin/env python3
# Toggle counts of a workload run
import argparse
import sys


def fail(message):
    print(f"toggle_count: FAIL: {message}")
    sys.exit(1)


def count(path, scope):
    """Sum of the toggle counters under scope in a Verilator coverage file."""
    total = 0
    points = 0
    with open(path, encoding="utf-8", errors="replace") as lines:
        header = lines.readline()
        if not header.startswith("# SystemC::Coverage"):
            fail(f"{path} is not a Verilator coverage file")
        for line in lines:
            if not line.startswith("C '"):
                fail(f"{path}: unread line {line[:60]!r}")
            text, _, value = line.rstrip("\n").rpartition("' ")
            fields = dict(item.split("\x02", 1) for item in text[3:].split("\x01") if "\x02" in item)
            if not fields.get("page", "").startswith("v_toggle/"):
                continue
            if not fields.get("h", "").startswith(scope):
                continue
            total += int(value)
            points += 1
    if points == 0:
        fail(f"{path}: no toggle points under {scope}")
    return total, points


def rates(path):
    """Toggles a nanosecond between consecutive pass ends, against the mean of the later half."""
    rows = []
    with open(path, encoding="utf-8") as lines:
        for line in lines:
            pass_number, at, toggles, points = line.split()
            rows.append((int(pass_number), float(at), int(toggles), int(points)))
    if len(rows) < 3:
        fail(f"{path}: need at least three pass ends")
    intervals = []
    for (first, start, before, _), (last, end, after, _) in zip(rows, rows[1:]):
        intervals.append((first + 1, last, (after - before) / (end - start)))
    later = intervals[len(intervals) // 2:]
    mean = sum(rate for _, _, rate in later) / len(later)
    print(f"{'passes':>10}  {'toggles/ns':>10}  {'vs later mean':>13}")
    for first, last, rate in intervals:
        print(f"{first:>4} to {last:<3}  {rate:>10.1f}  {100 * (rate / mean - 1):>+12.2f}%")
    spread = max(abs(rate / mean - 1) for _, _, rate in later)
    print(f"toggle rate over passes {later[0][0]} to {later[-1][1]}: mean {mean:.1f} a ns, "
          f"every interval within {100 * spread:.2f}% of it; {rows[-1][3]} toggle points")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rates", action="store_true", help="print rates from a table of counts")
    parser.add_argument("file")
    parser.add_argument("scope", nargs="?")
    parser.add_argument("pass_number", nargs="?")
    parser.add_argument("at_ns", nargs="?")
    args = parser.parse_args()
    if args.rates:
        rates(args.file)
        return
    if args.at_ns is None:
        parser.error("give the coverage file, the scope, the pass and its end time")
    total, points = count(args.file, args.scope)
    print(args.pass_number, args.at_ns, total, points)


if __name__ == "__main__":
    main()
