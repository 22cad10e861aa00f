#!/usr/bin/env python3
"""Area of the buffers that hold repair inserted, against the level's share of cell area, and
what each buffer was inserted for.

    scripts/hold_buffers.py frl_lane [--odb PATH] [--partition DIR] [--edit SCRIPT]

OpenROAD's hold repair names each buffer it inserts hold<N>, in the flow and in the ECO alike,
and the ECO names the buffer that it puts ahead of an endpoint left short hold_mend_<N>. No
other step uses those names. Cell area leaves out macros, taps, fill and decap cells.

The cause of a buffer is read from the timing graph with the level's functional constraints and
the FF libraries: the clocks of the data through it, the start points of its fan-in and the end
points of its fan-out, and the clock tree that each register hangs from. Clocks give a
register's tree, and a partition pin stands for the partition's own trees.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    # odb is only importable inside OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__] + sys.argv[1:])

BUDGET_PCT = {"frl_lane": 8.0, "frlrx": 10.0}
HOLD_BUFFER = re.compile(r"^hold(\d+$|_mend_\d)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# the FF libraries as the platform lists them, for every Vt that the flow uses
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CELL_LIBRARIES = ["asap7sc7p5t_AO_{vt}_FF_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_FF_nldm_220122.lib.gz",
                  "asap7sc7p5t_OA_{vt}_FF_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_{vt}_FF_nldm_211120.lib.gz",
                  "asap7sc7p5t_SEQ_{vt}_FF_nldm_220123.lib"]
MACRO_LIBRARIES = ["fakeregfile_64x64.lib", "fakeregfile_128x64.lib", "fakeram_256x128.lib"]

CAUSES = [
    ("lanes", "lane inputs into the elastic buffer"),
    ("boundary", "core_clk across the partition boundary"),
    ("cfg", "cfg_clk / core_clk hops"),
    ("scan", "scan hops between trees in shift"),
    ("others", "others"),
]

# One record a buffer: its name, the clocks of its data, then each start and end point as
# kind, tree and name. A register's tree is the clocks at its clock pin, a partition pin's its
# instance, and a port's the chip.
DESCRIBE = r"""
proc hold_tree { pin } {
  if { [$pin is_top_level_port] } {
    return chip
  }
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if { $master eq "frl_lane" } {
    return [get_full_name $inst]
  }
  set clocks {}
  foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
    foreach clock [get_property $clock_pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return [join [lsort -unique $clocks] +]
}

proc hold_point { pin } {
  if { [$pin is_top_level_port] } {
    return [list port chip [get_full_name $pin]]
  }
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set name [get_property $pin lib_pin_name]
  if { $master eq "frl_lane" } {
    set kind partition
  } elseif { [string match fake* $master] } {
    set kind $master
  } elseif { [string match scan_lockup_* [get_full_name $inst]] || $name eq "SI" } {
    set kind scan
  } else {
    set kind register
  }
  return [list $kind [hold_tree $pin] [get_full_name $pin]]
}

proc hold_records { pattern } {
  set records {}
  foreach inst [get_cells -quiet $pattern] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set clocks [lmap clock [get_property $output clock_domains] { get_name $clock }]
    # an unconnected buffer is its own start and end point, and has none
    set own [concat $input $output]
    set starts {}
    foreach pin [get_fanin -to $input -startpoints_only -flat -trace_arcs all] {
      if { $pin ni $own } {
        lappend starts [hold_point $pin]
      }
    }
    set ends {}
    foreach pin [get_fanout -from $output -endpoints_only -flat -trace_arcs all] {
      if { $pin ni $own } {
        lappend ends [hold_point $pin]
      }
    }
    lappend records [list [get_full_name $inst] $clocks $starts $ends]
  }
  return $records
}
"""


def libraries(level, partition):
    files = [LIBRARY_DIR / name.format(vt=vt) for vt in ("LVT", "RVT", "SLVT") for name in CELL_LIBRARIES]
    files += [LIBRARY_DIR / name for name in MACRO_LIBRARIES]
    if level == "frlrx":
        files.append(partition / "frl_lane_fast.lib")
    return files


def tcl_list(text):
    """Split a Tcl list as evalTclString returns it: words, braces and backslashes."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "\\":
                    index += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 2 if text[index] == "\\" else 1
            words.append(re.sub(r"\\(.)", r"\1", text[start:index]))
    return words


def port_name(name):
    """The port of a chip port or partition pin, without its instance."""
    return name.split("/")[-1]


def is_scan(point):
    kind, tree, name = point
    return kind == "scan" or (kind in ("port", "partition") and port_name(name).startswith(("scan_in", "scan_out")))


def core_port(name):
    return not port_name(name).startswith(("rx_", "scan_", "test_mode", "core_clk", "pix_clk"))


def causes(level, clocks, starts, ends):
    """Every cause that the buffer's paths show, in the table's order."""
    found = []
    scan_ends = [point for point in ends if is_scan(point)]
    data_ends = [point for point in ends if not is_scan(point)]
    start_trees = {tree for kind, tree, name in starts}

    if any(kind == "port" and port_name(name).startswith("rx_data") for kind, tree, name in starts):
        found.append("lanes")
    if any(kind == "fakeregfile_64x64" for kind, tree, name in data_ends) and any(c.startswith("rx_clk") for c in clocks):
        found.append("lanes")

    # a partition's core ports, or at the top the partitions' core_clk outputs and core inputs
    if "core_clk" in clocks and data_ends:
        if level == "frl_lane":
            edge = [name for kind, tree, name in starts + data_ends if kind == "port" and core_port(name)]
        else:
            edge = [name for kind, tree, name in starts if kind == "partition" and port_name(name) == "core_clk"]
            edge += [name for kind, tree, name in data_ends if kind == "partition" and core_port(name)]
        if edge:
            found.append("boundary")

    capture = {tree for kind, tree, name in data_ends}
    if ("cfg_clk" in clocks and "core_clk" in capture) or ("core_clk" in clocks and "cfg_clk" in capture):
        found.append("cfg")

    if any(tree not in start_trees for kind, tree, name in scan_ends):
        found.append("scan")
    if not found:
        found.append("others")
    return list(dict.fromkeys(found))


def other_kind(clocks, starts, ends):
    """The kind of path of a buffer that none of the named causes takes."""
    if not ends:
        return "no end point"
    if all(is_scan(point) for point in ends):
        return "scan inputs within one tree"
    if any(point[0].startswith("fake") for point in ends):
        return "SRAM inputs"
    if any(point[0] == "port" for point in ends):
        return "output ports"
    if any(point[0] == "port" for point in starts):
        return "input ports"
    trees = {tree for kind, tree, name in starts} | {tree for kind, tree, name in ends}
    if len(trees) > 1:
        return "data between two trees"
    return "data within one tree"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(BUDGET_PCT))
    parser.add_argument("--odb", type=Path, help="default: the level's final database")
    parser.add_argument("--partition", type=Path, default=ROOT / "build/flow/frl_lane/views",
                        help="the partition's views, for the top")
    parser.add_argument("--edit", type=Path, help="Python run on the loaded database before the count")
    parser.add_argument("--list", type=Path, help="file for every buffer with its causes, start and end points")
    args = parser.parse_args()

    odb_path = args.odb or ROOT / f"build/flow/{args.level}/results/asap7/{args.level}/base/6_final.odb"
    if not odb_path.exists():
        print(f"FAIL database: {odb_path} not found")
        sys.exit(1)
    missing = [str(path) for path in libraries(args.level, args.partition) if not path.exists()]
    if missing:
        print(f"FAIL hold buffers: libraries not found: {', '.join(missing)}")
        sys.exit(1)

    tech = Tech()
    for library in libraries(args.level, args.partition):
        tech.readLiberty(str(library))
    design = Design(tech)
    design.readDb(str(odb_path))
    db = design.getDb()
    block = design.getBlock()
    if args.edit:
        exec(args.edit.read_text(), {"odb": odb, "db": db, "block": block})
    dbu = block.getDbUnitsPerMicron()

    cell_area = 0.0
    hold_area = 0.0
    areas = {}
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if HOLD_BUFFER.match(inst.getName()):
            hold_area += area
            areas[inst.getName()] = area
            masters[master.getName()] = masters.get(master.getName(), 0) + 1

    if cell_area == 0:
        print(f"FAIL hold buffers: no standard cells in {odb_path}")
        sys.exit(1)
    share = 100.0 * hold_area / cell_area
    budget = BUDGET_PCT[args.level]
    ok = share <= budget
    mix = ", ".join(f"{count} {name}" for name, count in sorted(masters.items(), key=lambda item: -item[1]))

    # causes, on the functional constraints, which give each tree its own clock
    sdc = ROOT / f"constraints/{args.level}.func.sdc"
    design.evalTclString(DESCRIBE)
    design.evalTclString(f"read_sdc {sdc}")
    records = tcl_list(design.evalTclString("hold_records hold*"))
    if len(records) != len(areas):
        print(f"FAIL hold buffers: the timing graph holds {len(records)} of the {len(areas)} hold buffers")
        sys.exit(1)
    table = {key: [0, 0.0] for key, label in CAUSES}
    others = {}
    several = 0
    listing = []
    for record in records:
        name, clocks, starts, ends = tcl_list(record)
        clocks = tcl_list(clocks)
        starts = [tuple(tcl_list(point)) for point in tcl_list(starts)]
        ends = [tuple(tcl_list(point)) for point in tcl_list(ends)]
        found = causes(args.level, clocks, starts, ends)
        if len(found) > 1:
            several += 1
        table[found[0]][0] += 1
        table[found[0]][1] += areas[name]
        if found[0] == "others":
            kind = other_kind(clocks, starts, ends)
            others.setdefault(kind, [0, 0.0])
            others[kind][0] += 1
            others[kind][1] += areas[name]
            found[0] = f"others ({kind})"
        listing.append(f"{name} {' '.join(found)} | clocks {' '.join(clocks)} | from "
                       + " ".join(f"{kind}:{tree}:{point}" for kind, tree, point in starts[:4])
                       + (f" and {len(starts) - 4} more" if len(starts) > 4 else "")
                       + " | to " + " ".join(f"{kind}:{tree}:{point}" for kind, tree, point in ends))
    if args.list:
        args.list.write_text("\n".join(sorted(listing)) + "\n")

    print(f"hold buffers of {args.level} by cause, from {odb_path}")
    print(f"  {'cause':<42} {'cells':>6} {'um2':>8} {'% of cells':>10}")
    for key, label in CAUSES:
        count, area = table[key]
        print(f"  {label:<42} {count:>6} {area:>8.1f} {100.0 * area / cell_area:>10.2f}")
    for kind, (count, area) in sorted(others.items(), key=lambda item: -item[1][0]):
        print(f"    {kind:<40} {count:>6} {area:>8.1f} {100.0 * area / cell_area:>10.2f}")
    print(f"  {'all':<42} {len(areas):>6} {hold_area:>8.1f} {share:>10.2f}")
    print(f"  A buffer on paths of several causes is counted once, under the first of them in the table "
          f"({several} buffers).")

    print(f"{'PASS' if ok else 'FAIL'} hold buffers: {len(areas)} cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 "
          f"of cells ({share:.2f}%), budget {budget}%" + (f" ({mix})" if mix else ""))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
