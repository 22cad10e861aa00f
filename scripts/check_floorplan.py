#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

    scripts/check_floorplan.py frl_lane
    scripts/check_floorplan.py frl_lane --edit tests/cases/floorplan/frl_lane_broken.py
    scripts/check_floorplan.py frlrx
    scripts/check_floorplan.py frlrx --edit tests/cases/floorplan/frlrx_broken.py

An --edit script changes the database in memory before the checks, to show them failing.
"""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

try:
    import odb
except ImportError:
    # odb is only importable inside OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__] + sys.argv[1:])

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|INV|HB)")
# names that hold repair gives its buffers, in the flow and in the ECO
HOLD_BUFFER = re.compile(r"^hold(\d+$|_mend_\d)")
SYNC_FIRST_STAGE = re.compile(r"\.meta_q\b")
PLACED = {"PLACED", "FIRM", "LOCKED", "FIXED", "COVER"}

LANE_CHAINS = [("scan_in[0]", "scan_out[0]", "rx_clk")] + [
    (f"scan_in[{i}]", f"scan_out[{i}]", "core_clk") for i in (1, 2, 3)]
LATCH = re.compile(r"^(DLL|DHL)")
LANE_CHAIN_TREES = {"scan_in[0]": "rx", "scan_in[1]": "core", "scan_in[2]": "core", "scan_in[3]": "core"}

LEVELS = {
    "frl_lane": {
        "utilization_pct": 54.0,
        "halo_um": 2.0,
        "min_row_um": 14.0,
        "routing": ("M2", "M6"),
        "supply_layers": {"M6"},
        "grid_top": "M6",
        "clocks": {"rx_clk", "core_clk"},
        "chains": LANE_CHAINS,
        "sides": [("west", ["rx_clk", "rx_rst_n", "rx_data*"]), ("east", ["*"])],
        "macros": {
            "fakeregfile_64x64": {"orient": "MY", "faces": "east", "third": "west", "flush": "north"},
            "fakeregfile_128x64": {"orient": "MY", "faces": "east", "half": "east", "flush": "south"},
        },
    },
    "frlrx": {
        "utilization_pct": 52.0,
        "channel_um": 12.0,
        # halos by face (west, south, east, north); the partitions' west faces meet the strip's rows
        "halo_um": {"fakeram_256x128": 1.0, "frl_lane": (0.0, 1.0, 1.0, 1.0)},
        "tap_um": 30.0,
        "routing": ("M2", "M7"),
        "supply_layers": {"M9"},
        "grid_top": "M9",
        "grid_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "partition": "frl_lane",
        "lanes": 8,
        "lane_pins": "rx_*",
        # the ECO may delay these lane inputs for hold in shift, never rx_clk
        "hold_lane_pins": ["rx_data*", "rx_rst_n*"],
        # The lane ports' buffers stand in a strip of rows west of the column, whose west face is on
        # the site grid and on the 0.192 um grid that keeps the partitions' pins on the top's tracks.
        "strip_min_um": 2.0,
        # strip rows stop this short of the column, clear of the partitions' own rail ends
        "strip_clearance_um": 0.054,
        "column_grid_um": (0.054, 0.192),
        "tap": "TAPCELL_ASAP7_75t_L",
        # the clock tree, built after placement, buffers scan_clk at its root
        "tree_ports": ["scan_clk"],
        # each port's SRAM pair lies beside these two lanes, bank 0 on the west
        "pairs": {0: (1, 2), 1: (5, 6)},
        "ram": "fakeram_256x128",
        "ram_name": r"^u_port(\d)\.u_rate_buffer\.u_bank(\d)\.",
        "bank_orient": {0: ("MY", "east"), 1: ("R0", "west")},
        # supply drops: the cut layer that joins each macro's supply pins to the grid
        "drops": {"frl_lane": "V6", "fakeram_256x128": "V4"},
        "clock_roots": {"u_core_clk_mux.u_mux": "core_clk", "u_cfg_clk_mux.u_mux": "cfg_clk",
                        "u_pix_clk_mux0.u_mux": "pix_clk0", "u_pix_clk_mux1.u_mux": "pix_clk1"},
        "chains": 8,
        "chain_balance_pct": 1.0,
        "core_clk_um": 3.0,
        "sides": [("west", ["rx_*"]), ("east", ["vid*", "pix_*"]),
                  ("north", ["s_axi_*", "cfg_phase", "cfg_clk_out"]), ("south", ["*"])],
    },
}


def um(value, dbu):
    return value / dbu


def um2(value, dbu):
    return value / dbu / dbu


def pattern_side(name, sides):
    for side, patterns in sides:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


FILL = re.compile(r"^(FILLER|DECAP)")

class Checker:
    def __init__(self, block, rules, config):
        self.block = block
        self.rules = rules
        self.config = config
        self.dbu = block.getDbUnitsPerMicron()
        self.core = block.getCoreArea()
        self.die = block.getDieArea()
        self.results = []

    def report(self, ok, item, message):
        self.results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {item}: {message}")

    def box_um(self, box):
        return tuple(round(um(v, self.dbu), 3) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def cells(self):
        # fill and decap cells of a routed database take no part in the utilization
        return [inst for inst in self.block.getInsts()
                if not inst.getMaster().isBlock() and not FILL.match(inst.getMaster().getName())]

    def check_utilization(self):
        core_area = self.core.area()
        cell_area = sum(inst.getMaster().getArea() for inst in self.cells())
        macro_area = sum(inst.getMaster().getArea() for inst in self.macros())
        percent = 100.0 * (cell_area + macro_area) / core_area
        limit = self.rules["utilization_pct"]
        self.report(percent <= limit, "utilization",
                    f"{percent:.1f}% (cells {um2(cell_area, self.dbu):.0f} um2, macros {um2(macro_area, self.dbu):.0f} um2, "
                    f"core {um2(core_area, self.dbu):.0f} um2), limit {limit}%")

    def halo_um(self, macro):
        # west, south, east and north
        halo = self.rules["halo_um"]
        halo = halo[macro.getMaster().getName()] if isinstance(halo, dict) else halo
        return tuple(halo) if isinstance(halo, (tuple, list)) else (halo,) * 4

    def check_halos(self):
        boxes = []
        for macro in self.macros():
            box = macro.getBBox()
            west, south, east, north = (round(value * self.dbu) for value in self.halo_um(macro))
            boxes.append((macro.getName(), box.xMin() - west, box.yMin() - south, box.xMax() + east, box.yMax() + north))
        intruders = {}
        for cell in self.cells():
            if str(cell.getPlacementStatus()) not in PLACED:
                continue
            box = cell.getBBox()
            for name, x0, y0, x1, y1 in boxes:
                if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                    intruders.setdefault(name, []).append(cell.getName())
        for macro, (name, *_) in zip(self.macros(), boxes):
            found = intruders.get(name, [])
            halo = self.halo_um(macro)
            reach = f"{halo[0]} um" if len(set(halo)) == 1 else "{} / {} / {} / {} um west / south / east / north".format(*halo)
            self.report(not found, f"halo/{name}",
                        f"{len(found)} cells within {reach}" + (f", e.g. {found[0]}" if found else ""))

    def check_rows(self):
        shortest = None
        short = []
        for row in self.block.getRows():
            box = row.getBBox()
            length = um(box.xMax() - box.xMin(), self.dbu)
            shortest = length if shortest is None else min(shortest, length)
            if length < self.rules["min_row_um"]:
                short.append(f"{row.getName()} {length:.2f} um")
        self.report(not short, "rows", f"shortest row {shortest:.2f} um, limit {self.rules['min_row_um']} um"
                    + (f", {len(short)} shorter: {short[0]}" if short else ""))

    def pin_side(self, bterm):
        box = bterm.getBBox()
        sides = []
        if box.xMin() <= self.die.xMin():
            sides.append("west")
        if box.xMax() >= self.die.xMax():
            sides.append("east")
        if box.yMin() <= self.die.yMin():
            sides.append("south")
        if box.yMax() >= self.die.yMax():
            sides.append("north")
        return sides

    def check_pins(self):
        wrong = []
        count = 0
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            count += 1
            expected = pattern_side(bterm.getName(), self.rules["sides"])
            placed = self.pin_side(bterm) if str(bterm.getFirstPinPlacementStatus()) in PLACED else []
            if expected not in placed:
                wrong.append(f"{bterm.getName()} on {'/'.join(placed) or 'no edge'}, not {expected}")
        self.report(not wrong, "pin sides", f"{count - len(wrong)} of {count} ports on their edge"
                    + (f"; {wrong[0]}" if wrong else ""))

    def pin_facing(self, inst):
        master = inst.getMaster()
        xs = []
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    xs.append((geometry.xMin() + geometry.xMax()) / 2)
        lef_side = "west" if sum(xs) / len(xs) < master.getWidth() / 2 else "east"
        mirrored = inst.getOrient() in ("MY", "R180")
        if mirrored:
            return {"west": "east", "east": "west"}[lef_side]
        return lef_side

    def check_macros(self):
        width = self.core.xMax() - self.core.xMin()
        row = round(0.27 * self.dbu)
        for inst in self.macros():
            rule = self.rules["macros"].get(inst.getMaster().getName())
            item = f"macro/{inst.getName()}"
            if rule is None:
                self.report(False, item, f"no placement rule for {inst.getMaster().getName()}")
                continue
            box = inst.getBBox()
            problems = []
            if str(inst.getPlacementStatus()) not in ("FIXED", "LOCKED"):
                problems.append("not fixed")
            if inst.getOrient() != rule["orient"]:
                problems.append(f"orientation {inst.getOrient()}, not {rule['orient']}")
            if self.pin_facing(inst) != rule["faces"]:
                problems.append(f"pins face {self.pin_facing(inst)}, not {rule['faces']}")
            if rule.get("third") == "west" and box.xMax() > self.core.xMin() + width / 3:
                problems.append("not in the west third")
            if rule.get("half") == "east" and box.xMin() < self.core.xMin() + width / 2:
                problems.append("not east of the middle")
            if rule.get("flush") == "north" and self.core.yMax() - box.yMax() >= row:
                problems.append(f"{um(self.core.yMax() - box.yMax(), self.dbu):.3f} um below the north edge")
            if rule.get("flush") == "south" and box.yMin() != self.core.yMin():
                problems.append(f"{um(box.yMin() - self.core.yMin(), self.dbu):.3f} um above the south edge")
            if box.xMin() < self.core.xMin() or box.xMax() > self.core.xMax() \
                    or box.yMin() < self.core.yMin() or box.yMax() > self.core.yMax():
                problems.append("outside the core")
            self.report(not problems, item, "; ".join(problems) or
                        f"{inst.getOrient()} at {self.box_um(box)}, pins face {rule['faces']}")

    def check_layers(self):
        low, high = self.rules["routing"]
        settings = (self.config.get("MIN_ROUTING_LAYER"), self.config.get("MAX_ROUTING_LAYER"))
        self.report(settings == (low, high), "routing layers",
                    f"flow routes signals on {settings[0]} to {settings[1]}, target {low} to {high}")

        grid_layers = set()
        pin_layers = set()
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia():
                        continue
                    grid_layers.add(wire.getTechLayer().getName())
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        pin_layers.add(box.getTechLayer().getName())
        top = max(grid_layers, key=lambda name: int(name[1:])) if grid_layers else None
        self.report(top == self.rules["grid_top"], "grid layers",
                    f"supply wires on {', '.join(sorted(grid_layers)) or 'nothing'}, highest {top}, target {self.rules['grid_top']}")
        self.report(pin_layers == self.rules["supply_layers"], "supply pins",
                    f"on {', '.join(sorted(pin_layers)) or 'nothing'}, target {', '.join(sorted(self.rules['supply_layers']))}")

    def clock_sources(self, net, memo):
        key = net.getId()
        if key in memo:
            return memo[key]
        memo[key] = set()
        sources = {bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"}
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if SEQUENTIAL.match(master) and not master.startswith("ICG"):
                continue
            for other in iterm.getInst().getITerms():
                if not other.isInputSignal() or other.getNet() is None:
                    continue
                if master.startswith("ICG") and other.getMTerm().getName() != "CLK":
                    continue
                sources |= self.clock_sources(other.getNet(), memo)
        memo[key] = sources
        return sources

    def domain(self, inst, memo):
        clk = inst.findITerm("CLK")
        if clk is None or clk.getNet() is None:
            return None
        found = self.clock_sources(clk.getNet(), memo) & self.rules["clocks"]
        return found.pop() if len(found) == 1 else None

    def follow(self, net, inverted=False):
        # the next scan inputs and output ports on a chain's net, through any buffers that repair added
        loads = [("port", bterm.getName(), inverted) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(master):
                loads.append(("flop", iterm.getInst(), inverted))
            elif BUFFER.match(master):
                output = [i for i in iterm.getInst().getITerms() if i.isOutputSignal()][0]
                loads += self.follow(output.getNet(), inverted != master.startswith("INV"))
        return loads

    def walk_chain(self, scan_in, scan_out, on_chain):
        bterm = self.block.findBTerm(scan_in)
        net = bterm.getNet() if bterm else None
        members = []
        problems = []
        inversions = 0
        while net is not None:
            loads = self.follow(net)
            if any(kind == "port" and target == scan_out for kind, target, _ in loads):
                break
            successors = [(target, inverted) for kind, target, inverted in loads if kind == "flop"]
            if len(successors) != 1:
                problems.append(f"{len(successors)} scan inputs after {members[-1].getName() if members else scan_in}")
                break
            inst, inverted = successors[0]
            inversions += inverted
            if inst.getId() in on_chain:
                problems.append(f"{inst.getName()} is on two chains or a loop")
                break
            on_chain.add(inst.getId())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        else:
            problems.append(f"does not reach {scan_out}")
        return members, problems, inversions

    def check_scan(self):
        memo = {}
        flops = [inst for inst in self.block.getInsts() if SEQUENTIAL.match(inst.getMaster().getName())
                 and not inst.getMaster().getName().startswith("ICG")]
        plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
        unexpected = [name for name in plain if not SYNC_FIRST_STAGE.search(name)]
        self.report(not unexpected, "scan flops",
                    f"{len(flops) - len(plain)} scan flops, {len(plain)} synchronizer first stages left plain"
                    + (f"; {len(unexpected)} other plain flops, e.g. {unexpected[0]}" if unexpected else ""))

        on_chain = set()
        for scan_in, scan_out, clock in self.rules["chains"]:
            item = f"chain/{scan_in}"
            members, problems, inversions = self.walk_chain(scan_in, scan_out, on_chain)
            domains = {}
            for inst in members:
                name = self.domain(inst, memo)
                domains[name] = domains.get(name, 0) + 1
            if set(domains) != {clock}:
                problems.append("domains " + ", ".join(f"{k}: {v}" for k, v in domains.items()) + f", not only {clock}")
            self.report(not problems and members, item, "; ".join(problems) or
                        f"{len(members)} flops on {clock} to {scan_out}, {inversions} buffer inversions")

        scan_flops = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
        missing = [inst.getName() for inst in scan_flops if inst.getId() not in on_chain]
        self.report(not missing, "chain coverage", f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain"
                    + (f", e.g. {missing[0]} is not" if missing else ""))

    def run(self):
        self.check_utilization()
        self.check_halos()
        self.check_rows()
        self.check_pins()
        self.check_macros()
        self.check_layers()
        self.check_scan()
        return all(self.results)


class TopChecker(Checker):
    def partitions(self):
        lanes = [inst for inst in self.macros() if inst.getMaster().getName() == self.rules["partition"]]
        return sorted(lanes, key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))

    def rams(self):
        found = {}
        for inst in self.macros():
            match = re.match(self.rules["ram_name"], inst.getName())
            if inst.getMaster().getName() == self.rules["ram"] and match:
                found[(int(match.group(1)), int(match.group(2)))] = inst
        return found

    def check_utilization(self):
        footprint = sum(inst.getMaster().getArea() for inst in self.partitions())
        area = self.core.area() - footprint
        cell_area = sum(inst.getMaster().getArea() for inst in self.cells())
        ram_area = sum(inst.getMaster().getArea() for inst in self.macros()) - footprint
        percent = 100.0 * (cell_area + ram_area) / area
        limit = self.rules["utilization_pct"]
        self.report(percent <= limit, "utilization",
                    f"{percent:.1f}% (cells {um2(cell_area, self.dbu):.0f} um2, SRAMs {um2(ram_area, self.dbu):.0f} um2, "
                    f"core less partitions {um2(area, self.dbu):.0f} um2), limit {limit}%")

    def check_rows(self):
        # every row segment has a tap, and every cell's centre is within reach of one in its row
        rows = {}
        for row in self.block.getRows():
            box = row.getBBox()
            rows.setdefault(box.yMin(), []).append([box.xMin(), box.xMax(), row.getName(), []])
        cells = []
        for inst in self.cells():
            if str(inst.getPlacementStatus()) not in PLACED:
                continue
            box = inst.getBBox()
            segment = next((seg for seg in rows.get(box.yMin(), []) if seg[0] <= box.xMin() < seg[1]), None)
            if inst.getMaster().getType() == "CORE_WELLTAP":
                if segment is not None:
                    segment[3].append((box.xMin() + box.xMax()) / 2)
            else:
                cells.append((inst.getName(), (box.xMin() + box.xMax()) / 2, segment))
        segments = [seg for line in rows.values() for seg in line]
        bare = [seg[2] for seg in segments if not seg[3]]
        self.report(not bare, "taps/rows", f"{len(segments) - len(bare)} of {len(segments)} row segments hold a tap"
                    + (f", e.g. {bare[0]} does not" if bare else ""))

        limit = round(self.rules["tap_um"] * self.dbu)
        worst = (0, None)
        far = []
        for name, x, segment in cells:
            if segment is None or not segment[3]:
                far.append(name)
                continue
            distance = min(abs(x - tap) for tap in segment[3])
            worst = max(worst, (distance, name))
            if distance > limit:
                far.append(name)
        self.report(not far, "taps/cells", f"{len(cells) - len(far)} of {len(cells)} cells within {self.rules['tap_um']} um "
                    f"of a tap in their row, farthest {um(worst[0], self.dbu):.1f} um ({worst[1]})"
                    + (f"; {len(far)} not, e.g. {far[0]}" if far else ""))

    def terms_facing(self, inst, pattern):
        # the edge that the pins matching pattern face, after orientation
        master = inst.getMaster()
        xs = [(geometry.xMin() + geometry.xMax()) / 2 for mterm in master.getMTerms()
              if mterm.getSigType() not in ("POWER", "GROUND") and fnmatch.fnmatchcase(mterm.getName(), pattern)
              for mpin in mterm.getMPins() for geometry in mpin.getGeometry()]
        lef_side = "west" if sum(xs) / len(xs) < master.getWidth() / 2 else "east"
        if inst.getOrient() in ("MY", "R180"):
            return {"west": "east", "east": "west"}[lef_side]
        return lef_side

    def check_macros(self):
        lanes = self.partitions()
        outside = lambda box: box.xMin() < self.core.xMin() or box.xMax() > self.core.xMax() \
            or box.yMin() < self.core.yMin() or box.yMax() > self.core.yMax()
        problems = []
        if len(lanes) != self.rules["lanes"]:
            problems.append(f"{len(lanes)} partitions, not {self.rules['lanes']}")
        for inst in lanes:
            box = inst.getBBox()
            if str(inst.getPlacementStatus()) not in ("FIXED", "LOCKED"):
                problems.append(f"{inst.getName()} not fixed")
            if inst.getOrient() != "R0":
                problems.append(f"{inst.getName()} {inst.getOrient()}, not R0")
            if self.terms_facing(inst, self.rules["lane_pins"]) != "west":
                problems.append(f"{inst.getName()} rx pins face east")
            if box.xMin() != lanes[0].getBBox().xMin():
                problems.append(f"{inst.getName()} out of the column's west face")
            if outside(box):
                problems.append(f"{inst.getName()} outside the core")
        gaps = [um(upper.getBBox().yMin() - lower.getBBox().yMax(), self.dbu) for upper, lower in zip(lanes, lanes[1:])]
        if any(gap <= 0 for gap in gaps):
            problems.append("lanes out of order or overlapping, lane 0 must be north")
        strip = um(self.column_left() - self.core.xMin(), self.dbu) if lanes else 0.0
        if strip < self.rules["strip_min_um"]:
            problems.append(f"the strip west of the column is {strip:.3f} um wide, at least {self.rules['strip_min_um']} um needed")
        for grid in self.rules["column_grid_um"]:
            if lanes and self.column_left() % round(grid * self.dbu):
                problems.append(f"the column's west face at {um(self.column_left(), self.dbu):.3f} um is off the {grid} um grid")
        self.report(not problems, "partitions", "; ".join(problems) or
                    f"{len(lanes)} R0 in one column {strip:.3f} um east of the core's west edge, lane 0 north, "
                    "rx pins west, gaps " + ", ".join(f"{gap:.3f}" for gap in gaps) + " um")

        rams = self.rams()
        others = [inst.getName() for inst in self.macros()
                  if inst not in lanes and inst not in rams.values()]
        if others:
            self.report(False, "macros", f"no placement rule for {', '.join(others)}")
        for port, (upper, lower) in sorted(self.rules["pairs"].items()):
            item = f"pair/port{port}"
            pair = [rams.get((port, bank)) for bank in (0, 1)]
            if None in pair:
                self.report(False, item, "SRAM of a bank not found")
                continue
            problems = []
            for bank, inst in enumerate(pair):
                orient, faces = self.rules["bank_orient"][bank]
                if str(inst.getPlacementStatus()) not in ("FIXED", "LOCKED"):
                    problems.append(f"bank {bank} not fixed")
                if inst.getOrient() != orient:
                    problems.append(f"bank {bank} {inst.getOrient()}, not {orient}")
                if self.pin_facing(inst) != faces:
                    problems.append(f"bank {bank} pins face {self.pin_facing(inst)}, not {faces}")
                if outside(inst.getBBox()):
                    problems.append(f"bank {bank} outside the core")
            west, east = (inst.getBBox() for inst in pair)
            if west.xMax() > east.xMin() or west.yMin() != east.yMin():
                problems.append("bank 0 is not level with bank 1 and west of it")
            if west.xMin() < lanes[upper].getBBox().xMax():
                problems.append("pair overlaps the partition column")
            centre = (lanes[upper].getBBox().yMax() + lanes[lower].getBBox().yMin()) / 2
            offset = um((west.yMin() + west.yMax()) / 2 - centre, self.dbu)
            if abs(offset) > 0.27:
                problems.append(f"{offset:.3f} um off the centre of lanes {upper} and {lower}")
            self.report(not problems, item, "; ".join(problems) or
                        f"bank 0 {pair[0].getOrient()} at {self.box_um(west)}, bank 1 {pair[1].getOrient()} at "
                        f"{self.box_um(east)}, pins facing across the strip, beside lanes {upper} and {lower}")

    def column_left(self):
        return min((lane.getBBox().xMin() for lane in self.partitions()), default=self.core.xMax())

    def check_strip(self):
        # full-width rows over the core's height west of the column, each with a tap, and nothing
        # else in them but port buffers
        column = self.column_left()
        rows = [row.getBBox() for row in self.block.getRows() if row.getBBox().xMin() < column]
        height = round(0.27 * self.dbu)
        expected = (self.core.yMax() - self.core.yMin()) // height
        problems = []
        row_end = column - round(self.rules["strip_clearance_um"] * self.dbu)
        partial = [box for box in rows if box.xMin() != self.core.xMin() or box.xMax() != row_end]
        if partial:
            problems.append(f"{len(partial)} rows not from the core's west edge to {um(row_end, self.dbu):.3f} um, e.g. at y "
                            f"{um(partial[0].yMin(), self.dbu):.3f} um from {um(partial[0].xMin(), self.dbu):.3f} "
                            f"to {um(partial[0].xMax(), self.dbu):.3f} um")
        levels = {box.yMin() for box in rows}
        if len(levels) != expected or len(rows) != expected:
            problems.append(f"{len(rows)} rows on {len(levels)} levels, {expected} expected")
        tapped = set()
        strangers = []
        for inst in self.cells():
            box = inst.getBBox()
            if box.xMin() >= column:
                continue
            if inst.getMaster().getName() == self.rules["tap"]:
                tapped.add(box.yMin())
            elif not self.is_port_buffer(inst) and not self.is_lane_hold_buffer(inst):
                strangers.append(inst.getName())
        bare = sorted(levels - tapped)
        if bare:
            problems.append(f"{len(bare)} rows without a tap, e.g. at y {um(bare[0], self.dbu):.3f} um")
        if strangers:
            problems.append(f"{len(strangers)} cells other than taps and port buffers, e.g. {strangers[0]}")
        self.report(not problems, "strip", "; ".join(problems) or
                    f"{len(rows)} rows of {um(row_end - self.core.xMin(), self.dbu):.3f} um, each with a tap, "
                    "nothing else but port buffers and hold buffers on lane inputs")

    def takes_hold_delay(self, pin):
        # a partition lane pin that the ECO may delay for hold
        return any(fnmatch.fnmatchcase(pin, pattern) for pattern in self.rules["hold_lane_pins"])

    def is_lane_hold_buffer(self, inst):
        # a hold buffer whose chain of hold buffers ends on a partition's lane data pin
        seen = 0
        while HOLD_BUFFER.match(inst.getName()) and seen < 16:
            net = inst.findITerm("Y").getNet()
            loads = [iterm for iterm in (net.getITerms() if net else []) if iterm.isInputSignal()]
            if len(loads) != 1:
                return False
            load = loads[0]
            if load.getInst().getMaster().getName() == self.rules["partition"]:
                return self.takes_hold_delay(load.getMTerm().getName())
            inst = load.getInst()
            seen += 1
        return False

    def behind_hold_buffers(self, net):
        # the net ahead of the hold buffers that the ECO put in front of a lane pin, and their count
        count = 0
        while net is not None:
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not HOLD_BUFFER.match(drivers[0].getName()) or len(list(net.getITerms())) != 2:
                break
            net = drivers[0].findITerm("A").getNet()
            count += 1
        return net, count

    def ports_behind(self, net):
        # the ports on a net, or on the input of the one buffer that drives it
        net, _ = self.behind_hold_buffers(net)
        if net is None:
            return []
        if list(net.getBTerms()):
            return list(net.getBTerms())
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not self.is_port_buffer(drivers[0]):
            return []
        return list(drivers[0].findITerm("A").getNet().getBTerms())

    def is_port_buffer(self, inst):
        # a buffer with a port on its input or output
        if not BUFFER.match(inst.getMaster().getName()) or inst.getMaster().getName().startswith("INV"):
            return False
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet()]
        return any(list(net.getBTerms()) for net in nets)

    def check_port_buffers(self):
        # no port meets a partition pin, and each lane port's buffer stands in the strip's row that
        # holds its partition pin, fixed and kept from repair
        partition = self.rules["partition"]
        direct = []
        left = []
        count = 0
        for bterm in self.block.getBTerms():
            net = bterm.getNet()
            if bterm.getSigType() in ("POWER", "GROUND") or net is None:
                continue
            count += 1
            if any(iterm.getInst().getMaster().getName() == partition for iterm in net.getITerms()):
                (left if bterm.getName() in self.rules["tree_ports"] else direct).append(bterm.getName())
        self.report(not direct, "ports/buffered", f"{count - len(direct) - len(left)} of {count} ports meet no partition pin "
                    "directly" + (f", {', '.join(left)} left to the clock tree" if left else "")
                    + (f"; {len(direct)} do, e.g. {', '.join(direct[:3])}" if direct else ""))

        column = self.column_left()
        problems = []
        masters = {}
        lane_buffers = 0
        hold_buffers = 0
        for lane in self.partitions():
            for iterm in lane.getITerms():
                if not fnmatch.fnmatchcase(iterm.getMTerm().getName(), self.rules["lane_pins"]):
                    continue
                pin = f"{lane.getName()}/{iterm.getMTerm().getName()}"
                net, held = self.behind_hold_buffers(iterm.getNet())
                if held and not self.takes_hold_delay(iterm.getMTerm().getName()):
                    problems.append(f"{pin} behind {held} hold buffers")
                hold_buffers += held
                drivers = [other for other in (net.getITerms() if net else []) if other.isOutputSignal()]
                buffer = drivers[0].getInst() if len(drivers) == 1 else None
                if buffer is None or not BUFFER.match(buffer.getMaster().getName()):
                    problems.append(f"{pin} is not driven by a buffer")
                    continue
                source = buffer.findITerm("A").getNet()
                ports = list(source.getBTerms()) if source else []
                if len(ports) != 1 or len(list(source.getITerms())) != 1 or len(list(net.getITerms())) != 2:
                    problems.append(f"{buffer.getName()} does not stand alone between a port and {pin}")
                    continue
                lane_buffers += 1
                masters.setdefault(buffer.getMaster().getName(), []).append(pin)
                box = buffer.getBBox()
                centre = (iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2
                if box.xMin() < self.core.xMin() or box.xMax() > column:
                    problems.append(f"{buffer.getName()} outside the strip")
                if not box.yMin() <= centre <= box.yMax():
                    problems.append(f"{buffer.getName()} at y {um(box.yMin(), self.dbu):.3f} um, not in the row of "
                                    f"{pin} at {um(centre, self.dbu):.3f} um")
                # odb calls a DEF FIXED instance FIRM
                if str(buffer.getPlacementStatus()) not in ("FIRM", "FIXED"):
                    problems.append(f"{buffer.getName()} {buffer.getPlacementStatus()}, not FIXED")
                # The routed top's ECO releases the data pins' nets for hold delay, so only before
                # routing must those stay kept.
                released = net.getWire() is not None and self.takes_hold_delay(iterm.getMTerm().getName())
                if not buffer.isDoNotTouch() or not source.isDoNotTouch() or not (net.isDoNotTouch() or released):
                    problems.append(f"{buffer.getName()} or its nets open to repair")
        if len(masters) > 1:
            problems.append("lane buffers of more than one cell: " + ", ".join(f"{name} at {pins[0]}" for name, pins in masters.items()))
        self.report(not problems and lane_buffers, "ports/lanes", "; ".join(problems[:3]) or
                    f"{lane_buffers} lane ports buffered by {', '.join(masters)} in the strip, each in the row of its "
                    "partition pin, fixed and kept from repair"
                    + (f", {hold_buffers} hold buffers between them and the partitions' data pins" if hold_buffers else ""))

    def check_channels(self):
        # A channel is the space between two facing hard objects, or one and the core edge, where the
        # free stretch along them is at least as long as the space is wide.
        objects = [(inst.getName(), inst.getBBox()) for inst in self.macros()]
        core = self.core
        found = {}
        for name, box in objects:
            for axis in ("x", "y"):
                low, high = (box.xMin(), box.xMax()) if axis == "x" else (box.yMin(), box.yMax())
                span = (box.yMin(), box.yMax()) if axis == "x" else (box.xMin(), box.xMax())
                edge = core.xMax() if axis == "x" else core.yMax()
                candidates = [("core edge", edge, edge, span)]
                for other, other_box in objects:
                    o_low, o_high = (other_box.xMin(), other_box.xMax()) if axis == "x" else (other_box.yMin(), other_box.yMax())
                    o_span = (other_box.yMin(), other_box.yMax()) if axis == "x" else (other_box.xMin(), other_box.xMax())
                    if other != name and o_low >= high and min(span[1], o_span[1]) > max(span[0], o_span[0]):
                        candidates.append((other, o_low, o_high, (max(span[0], o_span[0]), min(span[1], o_span[1]))))
                start = core.xMin() if axis == "x" else core.yMin()
                candidates.append(("core edge", start, start, span))
                for other, o_low, o_high, shared in candidates:
                    if o_low >= high:
                        width = o_low - high
                        between = (high, o_low)
                    elif o_high <= low:
                        width = low - o_high
                        between = (o_high, low)
                    else:
                        continue
                    blocked = []
                    for third, third_box in objects:
                        t_low, t_high = (third_box.xMin(), third_box.xMax()) if axis == "x" else (third_box.yMin(), third_box.yMax())
                        t_span = (third_box.yMin(), third_box.yMax()) if axis == "x" else (third_box.xMin(), third_box.xMax())
                        if third not in (name, other) and t_high > between[0] and t_low < between[1]:
                            blocked.append(t_span)
                    free = longest_free(shared, blocked)
                    if free > 0 and free >= width:
                        key = tuple(sorted((name, other))) if other != "core edge" else (name, f"core edge {axis} {o_low}")
                        found[key] = (width, free)
        widest = max(found.items(), key=lambda item: item[1][0]) if found else None
        limit = round(self.rules["channel_um"] * self.dbu)
        wide = [f"{a} to {b} {um(width, self.dbu):.3f} um" for (a, b), (width, _) in found.items() if width > limit]
        summary = ", ".join(sorted({f"{um(width, self.dbu):.3f}" for width, _ in found.values()}, key=float))
        self.report(bool(found) and not wide, "channels",
                    f"{len(found)} channels, widths {summary} um, widest {widest[0][0]} to {widest[0][1]}, "
                    f"limit {self.rules['channel_um']} um" + (f"; too wide: {'; '.join(wide)}" if wide else ""))

    def check_pin_alignment(self):
        misaligned = []
        count = 0
        for lane in self.partitions():
            for iterm in lane.getITerms():
                if not fnmatch.fnmatchcase(iterm.getMTerm().getName(), self.rules["lane_pins"]):
                    continue
                count += 1
                bterms = self.ports_behind(iterm.getNet())
                if len(bterms) != 1:
                    misaligned.append(f"{lane.getName()}/{iterm.getMTerm().getName()} has no port of its own")
                    continue
                pin = bterms[0].getBBox()
                part = iterm.getBBox()
                layers = {box.getTechLayer().getName() for bpin in bterms[0].getBPins() for box in bpin.getBoxes()}
                lane_layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer().getName()
                if (pin.yMin(), pin.yMax()) != (part.yMin(), part.yMax()) or layers != {lane_layer}:
                    misaligned.append(f"{bterms[0].getName()} at y {um(pin.yMin(), self.dbu):.3f} on {'/'.join(layers)}, "
                                      f"partition pin at {um(part.yMin(), self.dbu):.3f} on {lane_layer}")
        self.report(not misaligned and count, "pins/lanes", f"{count - len(misaligned)} of {count} lane pins on the "
                    "track of their partition pin" + (f"; {misaligned[0]}" if misaligned else ""))

        column = max(lane.getBBox().xMax() for lane in self.partitions())
        rams = self.rams()
        problems = []
        for port in self.rules["pairs"]:
            boxes = [rams[(port, bank)].getBBox() for bank in (0, 1) if (port, bank) in rams]
            if not boxes:
                continue
            low = min(box.yMin() for box in boxes)
            high = max(box.yMax() for box in boxes)
            for bterm in self.block.getBTerms():
                if re.match(rf"(vid{port}_|pix_(clk|rst_n){port}$)", bterm.getName()):
                    box = bterm.getBBox()
                    if box.yMin() < low or box.yMax() > high:
                        problems.append(f"{bterm.getName()} not beside port {port}'s SRAMs")
        for bterm in self.block.getBTerms():
            if pattern_side(bterm.getName(), self.rules["sides"]) in ("north", "south") \
                    and bterm.getSigType() not in ("POWER", "GROUND") and bterm.getBBox().xMin() < column:
                problems.append(f"{bterm.getName()} over the partition column")
        clock = self.block.findBTerm("core_clk")
        reach = round(self.rules["core_clk_um"] * self.dbu)
        if clock is None or clock.getBBox().xMin() - column > reach:
            problems.append(f"core_clk more than {self.rules['core_clk_um']} um east of the partition column")
        self.report(not problems, "pins/groups", "; ".join(problems[:3]) or
                    "pixel ports beside their SRAM pairs, north and south ports over the east region, "
                    f"core_clk {um(clock.getBBox().xMin() - column, self.dbu):.2f} um east of the column")

    def check_drops(self):
        # supply vias on each hard object's pins, by the cut layer that reaches them
        vias = {}
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        continue
                    via = wire.getBlockVia() or wire.getTechVia()
                    cuts = {box.getTechLayer().getName() for box in via.getBoxes()
                            if box.getTechLayer() and box.getTechLayer().getType() == "CUT"}
                    for cut in cuts:
                        vias.setdefault((net.getName(), cut), []).append(wire)
        bare = []
        for inst in self.macros():
            cut = self.rules["drops"].get(inst.getMaster().getName())
            box = inst.getBBox()
            for net in ("VDD", "VSS"):
                inside = [wire for wire in vias.get((net, cut), []) if box.xMin() <= wire.xMin() and wire.xMax() <= box.xMax()
                          and box.yMin() <= wire.yMin() and wire.yMax() <= box.yMax()]
                if not inside:
                    bare.append(f"{inst.getName()} {net}")
        self.report(not bare, "supply drops", f"{len(self.macros()) * 2 - len(bare)} of {len(self.macros()) * 2} macro "
                    "supply pins reached by grid vias" + (f"; none on {bare[0]}" if bare else ""))

    def check_layers(self):
        super().check_layers()
        layers = set()
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    layers |= {wire.getTechLayer().getName() for wire in swire.getWires() if not wire.isVia()}
        missing = self.rules["grid_layers"] - layers
        self.report(not missing, "grid straps", f"straps on {', '.join(sorted(self.rules['grid_layers']))}"
                    + (f"; none on {', '.join(sorted(missing))}" if missing else ""))
        self.check_drops()

    def clock_root(self, net, memo):
        key = net.getId()
        if key not in memo:
            memo[key] = None
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if inst.getName() in self.rules["clock_roots"]:
                    memo[key] = self.rules["clock_roots"][inst.getName()]
                elif BUFFER.match(master) or master.startswith("ICG"):
                    pin = "CLK" if master.startswith("ICG") else None
                    inputs = [other for other in inst.getITerms() if other.isInputSignal() and other.getNet()
                              and (pin is None or other.getMTerm().getName() == pin)]
                    if inputs:
                        memo[key] = self.clock_root(inputs[0].getNet(), memo)
        return memo[key]

    def chain_loads(self, net, seen):
        loads = [("port", bterm.getName(), None) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and SCAN_FLOP.match(master):
                loads.append(("flop", inst, pin))
            elif pin == "D" and LATCH.match(master):
                loads.append(("latch", inst, pin))
            elif master == self.rules["partition"] and pin in LANE_CHAIN_TREES:
                loads.append(("lane", inst, pin))
            elif BUFFER.match(master) and inst.getId() not in seen:
                seen.add(inst.getId())
                output = [other for other in inst.getITerms() if other.isOutputSignal()][0]
                if output.getNet():
                    loads += self.chain_loads(output.getNet(), seen)
        return loads

    def lane_chain_lengths(self):
        # the partition's own chains, from its placed database when it is there
        path = ROOT / "build/flow/frl_lane/results/asap7/frl_lane/base/3_place.odb"
        if not path.exists():
            return None
        db = odb.dbDatabase.create()
        odb.read_db(db, str(path))
        lane = Checker(db.getChip().getBlock(), LEVELS["frl_lane"], {})
        lengths = {}
        for scan_in, scan_out, _ in LEVELS["frl_lane"]["chains"]:
            members, problems, _ = lane.walk_chain(scan_in, scan_out, set())
            lengths[scan_in] = None if problems else len(members)
        return lengths

    def check_scan(self):
        memo = {}
        flops = [inst for inst in self.cells() if SEQUENTIAL.match(inst.getMaster().getName())
                 and not inst.getMaster().getName().startswith("ICG") and not LATCH.match(inst.getMaster().getName())]
        plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
        unexpected = [name for name in plain if not SYNC_FIRST_STAGE.search(name)]
        self.report(not unexpected, "scan flops",
                    f"{len(flops) - len(plain)} scan flops, {len(plain)} synchronizer first stages left plain"
                    + (f"; {len(unexpected)} other plain flops, e.g. {unexpected[0]}" if unexpected else ""))

        lane_lengths = self.lane_chain_lengths()
        on_chain = set()
        lane_chains = set()
        lengths = []
        for index in range(self.rules["chains"]):
            scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
            item = f"chain/{scan_in}"
            problems = []
            items = []
            bterm = self.block.findBTerm(scan_in)
            net = bterm.getNet() if bterm else None
            seen = set()
            while net is not None:
                loads = self.chain_loads(net, seen)
                if any(kind == "port" and target == scan_out for kind, target, _ in loads):
                    break
                successors = [(kind, target, pin) for kind, target, pin in loads if kind != "port"]
                if len(successors) != 1:
                    problems.append(f"{len(successors)} scan inputs after {items[-1][1] if items else scan_in}")
                    break
                kind, inst, pin = successors[0]
                if (inst.getId(), pin) in on_chain:
                    problems.append(f"{inst.getName()}/{pin} is on two chains or a loop")
                    break
                on_chain.add((inst.getId(), pin))
                if kind == "flop":
                    items.append(("flop", inst.getName(), self.clock_root(inst.findITerm("CLK").getNet(), memo)))
                    net = inst.findITerm("QN").getNet()
                elif kind == "latch":
                    items.append(("latch", inst.getName(), self.clock_root(inst.findITerm("CLK").getNet(), memo)))
                    net = inst.findITerm("Q").getNet()
                else:
                    tree = f"{inst.getName()} {LANE_CHAIN_TREES[pin]}"
                    items.append(("lane", f"{inst.getName()}/{pin}", tree))
                    lane_chains.add((inst.getName(), pin))
                    net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
            else:
                problems.append(f"does not reach {scan_out}")

            # segments of one tree, and the lockups between them
            segments = []
            pending = []
            for kind, name, tree in items:
                if kind == "latch":
                    pending.append((name, tree))
                    continue
                if segments and segments[-1][0] == tree and not pending:
                    segments[-1][1].append(name)
                else:
                    if segments:
                        launch = segments[-1][0]
                        launch_clock = "core_clk" if launch.endswith(" core") else launch
                        if launch.endswith(" rx"):
                            problems.append(f"{launch} chain hands on to {name} inside the block")
                        elif launch != tree and len(pending) != 1:
                            problems.append(f"{len(pending)} lockups from {launch} to {tree}")
                        elif launch == tree and pending:
                            problems.append(f"lockup {pending[0][0]} inside {tree}")
                        elif pending and pending[0][1] != launch_clock:
                            problems.append(f"lockup {pending[0][0]} on {pending[0][1]}, not {launch_clock}")
                    elif pending:
                        problems.append(f"lockup {pending[0][0]} at the chain's start")
                    segments.append((tree, [name]))
                    pending = []
            if pending:
                problems.append(f"lockup {pending[0][0]} at the chain's end")
            if items and items[-1][0] == "flop" and SYNC_FIRST_STAGE.search(items[-1][1]):
                problems.append(f"ends on {items[-1][1]}")

            top = sum(1 for kind, *_ in items if kind == "flop")
            length = top
            for kind, name, _ in items:
                if kind == "lane":
                    part = (lane_lengths or {}).get(name.split("/")[1])
                    length = None if part is None or length is None else length + part
            lengths.append(length)
            latches = sum(1 for kind, *_ in items if kind == "latch")
            plan = ", ".join(f"{tree} {len(names)}" if not tree.startswith("u_") else tree for tree, names in segments)
            self.report(not problems and items, item, "; ".join(problems) or
                        f"{plan}; {top} top flops, {latches} lockups"
                        + (f", {length} flops in all" if length is not None else ""))

        scan_flops = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
        missing = [inst.getName() for inst in scan_flops if (inst.getId(), "SI") not in on_chain]
        unused = [f"{lane.getName()}/{pin}" for lane in self.partitions() for pin in LANE_CHAIN_TREES
                  if (lane.getName(), pin) not in lane_chains]
        self.report(not missing and not unused, "chain coverage",
                    f"{len(scan_flops) - len(missing)} of {len(scan_flops)} top scan flops and "
                    f"{len(lane_chains)} partition chains on a chain"
                    + (f", e.g. {missing[0]} is not" if missing else "") + (f", {unused[0]} unused" if unused else ""))

        if lane_lengths is None or None in lane_lengths.values():
            self.report(False, "chain balance", "partition chain lengths unknown, its placed database is missing or broken")
        elif None in lengths:
            self.report(False, "chain balance", "a broken chain has no length")
        else:
            spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
            self.report(spread <= self.rules["chain_balance_pct"], "chain balance",
                        f"{min(lengths)} to {max(lengths)} flops a chain, {spread:.2f}% apart, "
                        f"limit {self.rules['chain_balance_pct']}%")

    def run(self):
        self.check_utilization()
        self.check_halos()
        self.check_rows()
        self.check_pins()
        self.check_pin_alignment()
        self.check_macros()
        self.check_strip()
        self.check_port_buffers()
        self.check_channels()
        self.check_layers()
        self.check_scan()
        return all(self.results)


def longest_free(span, blocked):
    # the longest stretch of span that none of the blocked intervals covers
    best = 0
    position = span[0]
    for low, high in sorted(blocked) + [(span[1], span[1])]:
        if low > position:
            best = max(best, min(low, span[1]) - position)
        position = max(position, high)
        if position >= span[1]:
            break
    return best


def read_config(level):
    values = {}
    for path in (ROOT / "flow/common/asap7.mk", ROOT / "flow" / level / "config.mk"):
        for line in path.read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--odb", type=Path, help="default: the level's placed database")
    parser.add_argument("--edit", type=Path, help="Python run on the loaded database before the checks")
    args = parser.parse_args()

    odb_path = args.odb or ROOT / f"build/flow/{args.level}/results/asap7/{args.level}/base/3_place.odb"
    if not odb_path.exists():
        print(f"FAIL database: {odb_path} not found")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    if args.edit:
        exec(args.edit.read_text(), {"odb": odb, "db": db, "block": block})

    checker = TopChecker if args.level == "frlrx" else Checker
    ok = checker(block, LEVELS[args.level], read_config(args.level)).run()
    print(f"{args.level}: floorplan check {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
