#!/usr/bin/env python3
"""Manifest of the hand-off folder.

    scripts/handoff_manifest.py HANDOFF_DIR --source frl_lane=DIR --source frlrx=DIR

Fails on a view that is missing or empty, and on a top GDS whose merged frl_lane differs from the
partition's own GDS in the folder.
"""

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as kdb

CORNERS = ["slow", "typical", "fast"]
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

VIEWS = {
    "frl_lane": [
        ("frl_lane.lef", "abstract: rx pins on M4 west, other pins on M6 east, VDD and VSS on the M6 straps, "
                         "obstruction M1 to M6"),
        *[(f"frl_lane_{corner}.lib", f"timing model at {CORNER_NAMES[corner]}") for corner in CORNERS],
        *[(f"frl_lane_{corner}_min.lib", f"timing model at {CORNER_NAMES[corner]} with the outputs' shortest "
                                         f"clock-to-output paths, for hold (read_liberty -min)") for corner in CORNERS],
        ("frl_lane.v", "netlist after the ECO, scan stitched"),
        *[(f"frl_lane_{corner}.spef", f"parasitics for {CORNER_NAMES[corner]}") for corner in CORNERS],
        ("frl_lane.gds", "layout after the ECO"),
    ],
    "frlrx": [
        ("frlrx.gds", "layout after the ECO, with the eight partitions merged"),
        ("frlrx.lef", "abstract: pins by edge, VDD and VSS on the M9 straps, obstruction M1 to M9"),
        *[(f"frlrx_{corner}.lib", f"timing model at {CORNER_NAMES[corner]}, partitions by their own model")
          for corner in CORNERS],
        ("frlrx.v", "netlist after the ECO, partitions as frl_lane instances, scan stitched"),
        *[(f"frlrx_{corner}.spef", f"parasitics of the top's nets for {CORNER_NAMES[corner]}") for corner in CORNERS],
        ("frlrx.func.sdc", "constraints of the functional mode, flat"),
        ("frlrx.shift.sdc", "constraints of scan shift, flat"),
    ],
}

NOTES = """\
The platform has one extraction rule set for ASAP7, with one density model, so the three SPEF
files of a level are the same extraction under each corner's name. Interconnect does not vary
with the corner in this hand-off.

The kit's SRAM models (fakeram_256x128, fakeregfile_64x64, fakeregfile_128x64) have a typical
corner only. Paths through them at SS and FF are timed on the typical model with a derate of
10% in both directions, so those arcs of the Liberty views are estimates.

The top's timing model relates arcs only to clocks defined on ports. The AXI4-Lite ports and
cfg_phase, which run on the internal cfg_clk, have arcs on scan_clk only, and ports that several
clocks capture (core_rst_n, pix_rst_n0, scan_en) are checked against one of them. Time those
ports with the flat constraints on the top's netlist and SPEF.

A timing model gives each output one clock-to-output arc, which follows the longer paths. The
partition's *_min.lib copies shift each output's arcs to its shortest path, measured on the
partition's netlist and parasitics without the early derate; read them with read_liberty -min
so that hold at the partition's outputs is not read better than the netlist gives it.

The SRAM cells of the GDS files are empty, since the kit's SRAMs have no layout. The chip
replaces them with real macros of the same outline and pins.
"""


def cell_summary(path, name):
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            shapes[str(layout.get_info(layer))] = count
    return cell.bbox().to_s(), cell.child_instances(), shapes


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--source", action="append", default=[], help="LEVEL=folder of its final database")
    args = parser.parse_args()
    sources = dict(item.split("=", 1) for item in args.source)

    failed = False
    rows = []
    for level, views in VIEWS.items():
        for name, content in views:
            path = args.handoff / level / name
            if not path.is_file() or path.stat().st_size == 0:
                print(f"FAIL handoff: {level}/{name} is missing or empty")
                failed = True
                continue
            rows.append((f"{level}/{name}", content, path.stat().st_size, digest(path)[:16]))

    partition_gds = args.handoff / "frl_lane/frl_lane.gds"
    top_gds = args.handoff / "frlrx/frlrx.gds"
    if partition_gds.is_file() and top_gds.is_file():
        own = cell_summary(partition_gds, "frl_lane")
        merged = cell_summary(top_gds, "frl_lane")
        if own is None or merged is None or not own[2]:
            print("FAIL handoff: frl_lane is missing or empty in a GDS")
            failed = True
        elif own != merged:
            print(f"FAIL handoff: the top's GDS holds another frl_lane ({merged[0]}, {merged[1]} instances) "
                  f"than frl_lane.gds ({own[0]}, {own[1]} instances)")
            failed = True
        else:
            print(f"PASS handoff: the top's GDS holds the partition's layout ({own[1]} instances, "
                  f"{sum(own[2].values())} shapes in its own cell)")

    if failed:
        sys.exit(1)

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    lines = ["Padang-FRLRX hand-off", "=====================", "",
             f"Written by scripts/handoff_manifest.py from commit {commit or 'unknown'}, from these final databases:", ""]
    for level, folder in sorted(sources.items()):
        odb = Path(folder) / "6_final.odb"
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(odb.stat().st_mtime)) if odb.exists() else "missing"
        lines.append(f"* {level}: {folder} (6_final.odb of {stamp})")
    lines += ["", NOTES]
    width = max(len(row[0]) for row in rows)
    content_width = max(len(row[1]) for row in rows)
    rule = f"{'=' * width} {'=' * content_width} {'=' * 11} {'=' * 16}"
    lines += [rule, f"{'File':{width}} {'Content':{content_width}} {'Bytes':>11} {'SHA-256':16}", rule]
    for name, content, size, sha in rows:
        lines.append(f"{name:{width}} {content:{content_width}} {size:>11} {sha}")
    lines.append(rule)
    (args.handoff / "MANIFEST.rst").write_text("\n".join(lines) + "\n")
    print(f"PASS handoff: {len(rows)} files, manifest in {args.handoff / 'MANIFEST.rst'}")


if __name__ == "__main__":
    main()
