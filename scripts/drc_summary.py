#!/usr/bin/env python3
"""Summarize a detailed-router violation report (detailed_route -output_drc).

Counts violations by type and layer, by what they involve (a supply net, a
clock net, a cell's own shapes) and by tile of the die, so that a run record
can say where the router's violations lie. A report that holds no violation
line, or a line that cannot be read, is an error.
"""

import argparse
import collections
import re
import sys

BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_report(path):
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                current = {"type": text.split(":", 1)[1].strip(), "srcs": []}
            elif text.startswith("srcs:") and current is not None:
                current["srcs"] = text.split(":", 1)[1].split()
            elif text.startswith("bbox") and current is not None:
                match = BBOX.match(text)
                if not match:
                    sys.exit(f"drc_summary: cannot read line {number}: {text}")
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                current.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2, layer=match.group(5))
                violations.append(current)
                current = None
            elif text.startswith(("congestion", "comment")):
                continue
            else:
                sys.exit(f"drc_summary: cannot read line {number}: {text}")
    return violations


def kind(violation, clock_pattern):
    sources = violation["srcs"]
    if any(source in ("net:VDD", "net:VSS") for source in sources):
        return "with a supply net"
    if any(source.startswith("net:") and clock_pattern.search(source) for source in sources):
        return "with a clock net"
    if any(source.startswith("inst:") for source in sources):
        return "with a cell's own shapes"
    return "between signal nets"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--tiles", type=int, default=6, help="tiles along each edge")
    parser.add_argument("--clock", default=r"clk|gclk|clkbuf", help="pattern of clock net names")
    args = parser.parse_args()

    violations = read_report(args.report)
    if not violations:
        sys.exit(f"drc_summary: no violation in {args.report}")
    clock_pattern = re.compile(args.clock)

    print(f"{len(violations)} violations in {args.report}")
    by_type = collections.Counter((v["type"], v["layer"]) for v in violations)
    print("\nby type and layer:")
    for (vtype, layer), count in by_type.most_common():
        print(f"  {vtype:<16} {layer:<4} {count:6d}")
    by_kind = collections.Counter(kind(v, clock_pattern) for v in violations)
    print("\nby what they involve:")
    for name, count in by_kind.most_common():
        print(f"  {name:<26} {count:6d}  {100.0 * count / len(violations):5.1f}%")

    tiles = collections.Counter()
    for v in violations:
        column = min(args.tiles - 1, max(0, int(v["x"] / args.width * args.tiles)))
        row = min(args.tiles - 1, max(0, int(v["y"] / args.height * args.tiles)))
        tiles[(column, row)] += 1
    print(f"\nby tile ({args.width / args.tiles:.1f} x {args.height / args.tiles:.1f} um), north at the top:")
    for row in reversed(range(args.tiles)):
        print("  " + " ".join(f"{tiles[(column, row)]:5d}" for column in range(args.tiles)))


if __name__ == "__main__":
    main()
