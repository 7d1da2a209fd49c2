#!/usr/bin/env python3
# ASAP7 technology set-up

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

VTS = ["LVT", "RVT", "SLVT"]
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
MACROS = ["fakeram_256x128", "fakeram_256x64"]

# Corners by role, with the operating point that a corner must have where
# the specification fixes one. The voltage and temperature come from the
# Liberty views. The SRAMs have one typical view, used at every corner.
CORNERS = {
    "ss": {"process": "SS", "required": (0.63, 100.0)},
    "ff": {"process": "FF", "required": None},
    "tt": {"process": "TT", "required": None},
}

# Flops without a scan twin, so that scan replacement can reach every register
NO_SCAN_TWIN = ["DFFHQx4_ASAP7_75t_*", "DFFLQx4_ASAP7_75t_*", "DFFLQNx*_ASAP7_75t_*",
                "DHLx*_ASAP7_75t_*", "DLLx*_ASAP7_75t_*"]

# Clock-tree cells in the first Vt, which also gives the flops
CTS_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L"]
CTS_ROOT = "BUFx12f_ASAP7_75t_L"

# Hold buffers in the slowest allowed Vt
HOLD_BUFFERS = ["BUFx2_ASAP7_75t_R", "BUFx3_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"]


def log(message):
    print(f"make_kit: {message}", flush=True)


def fail(message):
    print(f"make_kit: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def kit_dont_use(config):
    # Collect every DONT_USE_CELLS assignment of the platform's config.mk
    patterns = []
    for line in config.read_text().splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)", line)
        if match:
            patterns += match.group(1).split()
    if not patterns:
        fail(f"no DONT_USE_CELLS in {config}")
    return patterns


def layer_rc(set_rc):
    # Keep the kit's per-layer, via and signal-wire values as the pre-route starting point
    commands = []
    for line in set_rc.read_text().splitlines():
        if re.match(r"\s*set_layer_rc\s+-(layer|via)\s", line) or re.match(r"\s*set_wire_rc\s+-signal\s", line):
            commands.append(line.strip())
    if not any(command.startswith("set_wire_rc") for command in commands):
        fail(f"no signal wire RC in {set_rc}")
    return commands


def liberty_cells(text):
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(os.path.abspath(args.out))
    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"

    # Find the Liberty views of each corner
    libs = {}
    for corner, setting in CORNERS.items():
        libs[corner] = []
        for vt in VTS:
            tag = VT_TAGS[vt]
            for family in FAMILIES:
                # Take the release that the platform names (the oldest) where two exist
                found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{vt}_{setting['process']}_nldm_*.lib*"))
                if not found:
                    fail(f"no {family} {vt} {setting['process']} Liberty in {lib_dir}")
                libs[corner].append(found[0])
        # Read the operating point of the corner from its first view
        text = read_text(libs[corner][0])
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        if not voltage or not temperature:
            fail(f"no nominal voltage or temperature in {libs[corner][0]}")
        setting["voltage"] = float(voltage.group(1))
        setting["temperature"] = float(temperature.group(1))
        if setting["required"] and (setting["voltage"], setting["temperature"]) != setting["required"]:
            fail(f"{corner} views are at {setting['voltage']} V and {setting['temperature']} C, not {setting['required']}")
        log(f"{corner}: {setting['voltage']} V, {setting['temperature']:g} C")
        for macro in MACROS:
            path = lib_dir / f"{macro}.lib"
            if not path.exists():
                fail(f"missing {path}")
            libs[corner].append(path)

    # Copy the views uncompressed, since ABC reads no gzip
    copies = {}
    for corner, paths in libs.items():
        target_dir = out / "lib" / corner
        target_dir.mkdir(parents=True, exist_ok=True)
        copies[corner] = []
        for path in paths:
            name = path.name[:-3] if path.suffix == ".gz" else path.name
            target = target_dir / name
            if path.suffix == ".gz":
                with gzip.open(path, "rb") as source, open(target, "wb") as sink:
                    shutil.copyfileobj(source, sink)
            elif path.stem in MACROS:
                # Name each corner's copy of the one typical view apart, since
                # OpenSTA keeps one library of a name across corners
                text = path.read_text()
                text, count = re.subn(rf"library\s*\(\s*{path.stem}\s*\)", f"library ({path.stem}_{corner})", text, count=1)
                if count != 1:
                    fail(f"no library statement in {path}")
                target.write_text(text)
            else:
                shutil.copyfile(path, target)
            copies[corner].append(target)
    log(f"copied {sum(len(paths) for paths in copies.values())} Liberty views")

    # List every standard cell of the slow corner
    cells = []
    for path in copies["ss"]:
        if path.stem in MACROS:
            continue
        cells += liberty_cells(path.read_text())
    cells = sorted(set(cells))
    log(f"found {len(cells)} standard cells")

    # Build the don't-use list from the kit's patterns and ours
    patterns = kit_dont_use(platform / "config.mk") + NO_SCAN_TWIN
    dont_use = sorted(cell for cell in cells if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns))
    log(f"don't-use holds {len(dont_use)} cells")

    # Check the cell lists against the library and the don't-use list
    for cell in CTS_BUFFERS + [CTS_ROOT] + HOLD_BUFFERS:
        if cell not in cells:
            fail(f"{cell} is not in the library")
        if cell in dont_use:
            fail(f"{cell} is on the don't-use list")

    # Find the physical views
    tech_lef = lef_dir / "asap7_tech_1x_201209.lef"
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef" for vt in VTS]
    macro_lefs = [lef_dir / f"{macro}.lef" for macro in MACROS]
    for path in [tech_lef] + cell_lefs + macro_lefs:
        if not path.exists():
            fail(f"missing {path}")

    # Write the set-up for Yosys and OpenROAD
    lines = ["# ASAP7 set-up written by flow/kit/make_kit.py", ""]
    lines.append(f"set kit(platform) {platform}")
    lines.append(f"set kit(tech_lef) {tech_lef}")
    lines.append(f"set kit(cell_lefs) [list {' '.join(str(path) for path in cell_lefs)}]")
    lines.append(f"set kit(macro_lefs) [list {' '.join(str(path) for path in macro_lefs)}]")
    lines.append(f"set kit(macros) [list {' '.join(MACROS)}]")
    lines.append(f"set kit(gds) [list {' '.join(str(platform / 'gds' / f'asap7sc7p5t_28_{VT_TAGS[vt]}_220121a.gds') for vt in VTS)}]")
    lines.append("set kit(site) asap7sc7p5t")
    lines.append("")
    lines.append("set kit(corners) [list ss ff tt]")
    lines.append("set kit(setup_corners) [list ss]")
    lines.append("set kit(hold_corners) [list ss ff]")
    for corner, paths in copies.items():
        setting = CORNERS[corner]
        lines.append(f"set kit(libs,{corner}) [list {' '.join(str(path) for path in paths)}]")
        lines.append(f"set kit(voltage,{corner}) {setting['voltage']}")
        lines.append(f"set kit(temperature,{corner}) {setting['temperature']:g}")
    seq_lvt = [path for path in copies["ss"] if path.name.startswith("asap7sc7p5t_SEQ_LVT")]
    lines.append(f"set kit(flop_lib) {seq_lvt[0]}")
    lines.append("")
    lines.append(f"set kit(dont_use) [list {' '.join(dont_use)}]")
    lines.append(f"set kit(dont_use_patterns) [list {' '.join(patterns)}]")
    lines.append(f"set kit(cts_buffers) [list {' '.join(CTS_BUFFERS)}]")
    lines.append(f"set kit(cts_root) {CTS_ROOT}")
    lines.append(f"set kit(hold_buffers) [list {' '.join(HOLD_BUFFERS)}]")
    lines.append("set kit(tap_cell) TAPCELL_ASAP7_75t_L")
    lines.append("set kit(tie_high) {TIEHIx1_ASAP7_75t_L H}")
    lines.append("set kit(tie_low) {TIELOx1_ASAP7_75t_L L}")
    lines.append("set kit(buffer) {BUFx2_ASAP7_75t_L A Y}")
    lines.append("set kit(fill_cells) [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L]")
    lines.append(f"set kit(tracks) {platform / 'openRoad' / 'make_tracks.tcl'}")
    lines.append("")
    (out / "kit.tcl").write_text("\n".join(lines) + "\n")

    # Write the pre-route parasitics
    rc_lines = ["# Per-layer RC before routing, from the kit's values until correlated to OpenRCX", ""]
    rc_lines += layer_rc(platform / "setRC.tcl")
    rc_lines.append("")
    rc_lines.append("# The kit's clock estimate of 51 ohm/um is an average over all layers.")
    rc_lines.append("# The tree's long wires run on M4 to M6, so clock wires take M5's values (19 ohm/um).")
    rc_lines.append("set_wire_rc -clock -layer M5")
    (out / "layer_rc.tcl").write_text("\n".join(rc_lines) + "\n")

    # Write the lists as plain files for review
    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (out / "cts_cells.txt").write_text("\n".join(CTS_BUFFERS + [CTS_ROOT]) + "\n")
    (out / "hold_cells.txt").write_text("\n".join(HOLD_BUFFERS) + "\n")
    log(f"wrote {out / 'kit.tcl'}")


if __name__ == "__main__":
    main()
