#!/usr/bin/env python3
# Top bump feed points for sign-off

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/rte_top/reports")
parser.add_argument("--config", default="signoff/rte_top.toml")
parser.add_argument("--step", type=int, default=2)
parser.add_argument("--check", action="store_true")
arguments = parser.parse_args()

# Read the points that the power grid wrote, every step-th one along each strap
#
# The grid writes a point every 2 um along each M9 strap under a 16 um pad.
# Every second point still gives five per strap and pad, which keeps the
# configuration short without feeding any strap at a single point.
lines = []
for net in ("VDD", "VSS"):
    path = pathlib.Path(arguments.reports) / f"bumps_{net}.txt"
    if not path.is_file():
        sys.exit(f"power_sources: {path} is missing, run make pdn-top first")
    runs = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        layer, x, y = line.split()
        if not runs or runs[-1][-1][1] != x:
            runs.append([])
        runs[-1].append((layer, x, y))
    points = [point for run in runs for point in run[:: arguments.step]]
    print(f"power_sources: {net} {len(points)} points from {path}")
    lines.append(f"sources.{net} = [")
    for index in range(0, len(points), 4):
        row = ", ".join(f'["{layer}", {float(x):.3f}, {float(y):.3f}]' for layer, x, y in points[index:index + 4])
        lines.append(f"  {row},")
    lines.append("]")

# Replace the sources arrays of the [power] table
config = pathlib.Path(arguments.config)
old = config.read_text().splitlines()
kept = []
inside = False
for line in old:
    if line.startswith("sources."):
        inside = True
        continue
    if inside:
        if line == "]":
            inside = False
        continue
    kept.append(line)
if "[power]" not in kept:
    sys.exit(f"power_sources: {config} has no [power] table")
at = kept.index("[power]") + 1
while at < len(kept) and kept[at].strip() and not kept[at].startswith("["):
    at += 1
new = kept[:at] + lines + kept[at:]
if arguments.check:
    if new != old:
        sys.exit(f"power_sources: the sources in {config} differ from the grid's bumps")
    print(f"power_sources: {config} matches the grid's bumps")
else:
    config.write_text("\n".join(new) + "\n")
    print(f"power_sources: wrote the sources of {config}")
