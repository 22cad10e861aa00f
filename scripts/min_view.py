#!/usr/bin/env python3
"""Minimum-delay copy of a partition's Liberty view.

    min_view.py VIEW.lib ARRIVALS OUT.lib

ARRIVALS holds one line per output port and clock port: the output's name, the clock port's
name, the arrival of the shortest path between them (ps) and the load at which it was measured
(fF). Each arc of that output related to that clock port in VIEW.lib is shifted so that its
delay at that load equals the arrival; its transition tables are kept, and so are arcs without
an arrival. The copy is a library of its own name, for read_liberty -min. An arrival without
its arc in the view stops the script.
"""

import re
import sys
from pathlib import Path


def interpolate(index, values, load):
    """Delay at a load, linear between the table's points and beyond its ends."""
    if len(index) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            fraction = (load - low) / (high - low)
            return values[position] + fraction * (values[position + 1] - values[position])
    raise ValueError("empty table")


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",")]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    view, arrivals_file, out = (Path(argument) for argument in sys.argv[1:])
    arrivals = {}
    for line in arrivals_file.read_text().splitlines():
        if line.strip():
            name, clock, arrival, load = line.split()
            arrivals[(name, clock)] = (float(arrival), float(load))
    text = view.read_text()

    library = re.search(r'library\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    if not library:
        sys.exit(f"min_view: no library group in {view}")
    text = text[:library.start(1)] + library.group(1) + "_min" + text[library.end(1):]

    pin_pattern = re.compile(r'pin\("([^"]+)"\)\s*\{\s*direction : output;')
    timing_pattern = re.compile(r'timing\(\)\s*\{\s*related_pin : "([^"]+)";.*?\n      \}', re.S)
    table_pattern = re.compile(
        r'(cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]*)"\);\s*values\(")([^"]*)("\))')
    pieces = []
    position = 0
    shifted = {}
    for pin in pin_pattern.finditer(text):
        name = pin.group(1)
        end = text.find("\n    }", pin.end())
        if end < 0:
            sys.exit(f"min_view: pin {name} has no end in {view}")
        block = text[pin.start():end]

        def shift_timing(timing):
            key = (name, timing.group(1))
            if key not in arrivals:
                return timing.group(0)
            arrival, load = arrivals[key]

            def shift(table):
                index = numbers(table.group(2))
                values = numbers(table.group(3))
                delta = arrival - interpolate(index, values, load)
                shifted.setdefault(key, []).append(delta)
                new_values = ", ".join(f"{value + delta:.5f}" for value in values)
                return table.group(1) + new_values + table.group(4)

            return table_pattern.sub(shift, timing.group(0))

        block = timing_pattern.sub(shift_timing, block)
        pieces.append(text[position:pin.start()])
        pieces.append(block)
        position = end
    pieces.append(text[position:])

    missing = sorted(set(arrivals) - set(shifted))
    if missing:
        sys.exit(f"min_view: no arc in {view} for {', '.join(' from '.join(key) for key in missing[:5])}")
    out.write_text("".join(pieces))
    deltas = [delta for values in shifted.values() for delta in values]
    print(f"min_view: {len(shifted)} arcs shifted by {min(deltas):.1f} to {max(deltas):.1f} ps into {out}")


if __name__ == "__main__":
    main()
