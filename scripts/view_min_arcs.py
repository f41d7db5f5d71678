#!/usr/bin/env python3
"""Set the clock-to-output tables of a block's timing view to its min analysis.

Usage: view_min_arcs.py VIEW.lib MIN_ARCS.txt

OpenSTA's write_timing_model gives each clock-to-output arc one table, from
its max analysis. The view that serves hold at the top (the fast corner)
needs the min analysis instead. flow/compactor/bank_views.tcl writes, for
each output, edge and load of the table, the min arrival from the clock
pin (lines "pin edge load_fF arrival_ps"); this script puts those values
into the cell_rise and cell_fall tables of every rising_edge arc related
to the clock, and rewrites the view in place. Transition tables stay.

It stops, and leaves the view unchanged, on any line it cannot read, on an
arc whose loads differ from the table's, on an output of the view without
both edges at every load, and on a pin in the table that the view lacks.
"""
import re
import sys


def fail(message):
    sys.exit("view_min_arcs.py: " + message)


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                fail(f"{path}:{number}: cannot read '{line}'")
            pin, edge, load, arrival = fields
            try:
                arrivals[(pin, edge, float(load))] = float(arrival)
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line}'")
    if not arrivals:
        fail(f"{path} holds no arrival")
    return arrivals


PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
TABLE = re.compile(r'^(\s*)(cell_rise|cell_fall)\((\w+)\)\s*\{\s*$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')


def rewrite(lines, arrivals):
    out = []
    pin = None
    related = None
    timing_type = None
    table = None
    loads = None
    changed = set()
    for line in lines:
        match = PIN.match(line)
        if match:
            pin, related, timing_type, table, loads = match.group(2), None, None, None, None
        elif "related_pin" in line:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', line).group(1)
        elif "timing_type" in line:
            timing_type = re.search(r'timing_type\s*:\s*(\w+)', line).group(1)
        elif TABLE.match(line):
            table = TABLE.match(line).group(2)
            loads = None
        elif table and INDEX.match(line):
            loads = [float(x) for x in INDEX.match(line).group(1).split(",")]
        elif table and VALUES.match(line):
            if pin and related == "clk" and timing_type == "rising_edge":
                if loads is None:
                    fail(f"{pin} {table}: values without index_1")
                edge = "rise" if table == "cell_rise" else "fall"
                values = []
                for load in loads:
                    key = (pin, edge, load)
                    if key not in arrivals:
                        fail(f"no min arrival for {pin} {edge} at {load} fF")
                    values.append(f"{arrivals[key]:.5f}")
                indent = VALUES.match(line).group(1)
                line = f'{indent}values("{",".join(values)}");\n'
                changed.add((pin, edge))
            table = None
        out.append(line)
    return out, changed


def main():
    if len(sys.argv) != 3:
        fail("usage: view_min_arcs.py VIEW.lib MIN_ARCS.txt")
    view, table = sys.argv[1], sys.argv[2]
    arrivals = read_arrivals(table)
    with open(view) as source:
        lines = source.readlines()
    if any("view_min_arcs.py" in line for line in lines[:5]):
        fail(f"{view} was rewritten already")
    out, changed = rewrite(lines, arrivals)
    pins = {pin for pin, _, _ in arrivals}
    missing = [(pin, edge) for pin in pins for edge in ("rise", "fall") if (pin, edge) not in changed]
    if missing:
        fail(f"{len(missing)} arcs of the table are not in the view, such as {missing[0]}")
    if not changed:
        fail("no clock-to-output arc in the view")
    header = ("/* Clock-to-output tables set to the min analysis by scripts/view_min_arcs.py "
              f"from {table} ({len(changed)} tables) */\n")
    with open(view, "w") as sink:
        sink.write(header)
        sink.writelines(out)
    print(f"view_min_arcs.py: {len(changed)} clock-to-output tables of {view} set to the min analysis")


if __name__ == "__main__":
    main()
