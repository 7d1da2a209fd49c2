"""Where the global-route estimate and the extraction part on the missed endpoints

Reads the JSON paths that scripts/correlation_paths.tcl wrote for each side
and, for every endpoint whose worst path starts at the same point on both,
splits the difference of arrival into the wire delay of each net (load pin
arrival minus driver pin arrival) and the cell delays. Prints the nets whose
wire delay grew most on extraction, with their driver's load, and how many
paths carry more than SHARE_PS of such growth on nets that drive more than
HEAVY_FF.
"""

import argparse
import collections
import json
import pathlib
import sys

SHARE_PS = 15.0
HEAVY_FF = 40.0


def worst_check(path):
    checks = json.loads(path.read_text())["checks"]
    if not checks:
        sys.exit(f"correlation_paths: {path} holds no path")
    return min(checks, key=lambda check: check["slack"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="OUT_DIR of scripts/correlation_paths.tcl, with grt/ and rcx/")
    parser.add_argument("--top", type=int, default=20, help="nets to list")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    estimated = sorted((folder / "grt").glob("*.json"))
    if not estimated:
        sys.exit(f"correlation_paths: no paths in {folder / 'grt'}")

    growth = collections.defaultdict(list)
    compared = 0
    other_start = 0
    heavy_paths = 0
    for grt_path in estimated:
        rcx_path = folder / "rcx" / grt_path.name
        if not rcx_path.exists():
            sys.exit(f"correlation_paths: {rcx_path} is missing")
        grt = worst_check(grt_path)
        rcx = worst_check(rcx_path)
        if grt["startpoint"] != rcx["startpoint"]:
            other_start += 1
            continue
        compared += 1
        extracted = {point["pin"]: point for point in rcx["source_path"]}
        heavy = 0.0
        points = grt["source_path"]
        for driver, load in zip(points, points[1:]):
            if "capacitance" in load or driver["pin"] not in extracted or load["pin"] not in extracted:
                continue
            estimate = load["arrival"] - driver["arrival"]
            extraction = extracted[load["pin"]]["arrival"] - extracted[driver["pin"]]["arrival"]
            delta = (extraction - estimate) * 1e12
            driver_ff = driver.get("capacitance", 0.0) * 1e15
            growth[load.get("net", "?")].append((delta, driver_ff))
            if driver_ff > HEAVY_FF:
                heavy += delta
        if heavy > SHARE_PS:
            heavy_paths += 1

    print(f"correlation_paths: {compared} paths compared, {other_start} with another startpoint")
    print(f"correlation_paths: {heavy_paths} of {compared} paths gain over {SHARE_PS:.0f} ps of wire delay "
          f"on extraction on nets whose driver sees over {HEAVY_FF:.0f} fF")
    ranked = sorted(((sum(d for d, _ in v) / len(v), net, len(v), max(c for _, c in v))
                     for net, v in growth.items()), reverse=True)
    print("mean growth (ps)  net  paths  driver load (fF, estimate)")
    for mean, net, paths, load in ranked[:args.top]:
        print(f"{mean:8.1f}  {net}  {paths}  {load:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
