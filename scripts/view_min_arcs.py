#!/usr/bin/env python3
"""Set the clock-to-output tables of a block's timing view to its min analysis.

Usage: view_min_arcs.py VIEW.lib MIN_ARCS.txt [HOLDS.txt]

OpenSTA's write_timing_model gives each clock-to-output arc one table, from
its max analysis. The view that serves hold at the top (the fast corner)
needs the min analysis instead. flow/compactor/bank_views.tcl writes, for
each output, edge and load of the table, the min arrival from the clock
pin (lines "pin edge load_fF arrival_ps"); this script puts those values
into the cell_rise and cell_fall tables of every rising_edge arc related
to the clock, and rewrites the view in place. Transition tables stay.
With HOLDS (lines "pin edge hold_ps"), the rise_constraint and
fall_constraint of every hold_rising arc related to the clock are set
to the requirement given for that input and edge.

It stops, and leaves the view unchanged, on any line it cannot read, on an
arc whose loads differ from the table's, on an output of the view without
both edges at every load, on a hold arc without both edges in HOLDS or
not scalar, and on a pin in either table that the view lacks.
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


def read_holds(path):
    holds = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("rise", "fall"):
                fail(f"{path}:{number}: cannot read '{line}'")
            try:
                holds[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line}'")
    if not holds:
        fail(f"{path} holds no requirement")
    return holds


PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
TABLE = re.compile(r'^(\s*)(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')


def rewrite(lines, arrivals, holds):
    out = []
    pin = None
    related = None
    timing_type = None
    table = None
    loads = None
    template = None
    changed = set()
    held = set()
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
            template = TABLE.match(line).group(3)
            loads = None
        elif table and INDEX.match(line):
            loads = [float(x) for x in INDEX.match(line).group(1).split(",")]
        elif table and VALUES.match(line):
            if holds is not None and pin and related == "clk" and timing_type == "hold_rising" \
                    and table in ("rise_constraint", "fall_constraint"):
                if template != "scalar":
                    fail(f"{pin} {table}: hold constraint is not scalar")
                edge = "rise" if table == "rise_constraint" else "fall"
                if (pin, edge) not in holds:
                    fail(f"no hold requirement for {pin} {edge}")
                indent = VALUES.match(line).group(1)
                line = f'{indent}values("{holds[(pin, edge)]:.5f}");\n'
                held.add((pin, edge))
            elif table in ("cell_rise", "cell_fall") and pin and related == "clk" \
                    and timing_type == "rising_edge":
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
    return out, changed, held


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: view_min_arcs.py VIEW.lib MIN_ARCS.txt [HOLDS.txt]")
    view, table = sys.argv[1], sys.argv[2]
    arrivals = read_arrivals(table)
    holds = read_holds(sys.argv[3]) if len(sys.argv) == 4 else None
    with open(view) as source:
        lines = source.readlines()
    if any("view_min_arcs.py" in line for line in lines[:5]):
        fail(f"{view} was rewritten already")
    out, changed, held = rewrite(lines, arrivals, holds)
    pins = {pin for pin, _, _ in arrivals}
    missing = [(pin, edge) for pin in pins for edge in ("rise", "fall") if (pin, edge) not in changed]
    if missing:
        fail(f"{len(missing)} arcs of the table are not in the view, such as {missing[0]}")
    if not changed:
        fail("no clock-to-output arc in the view")
    if holds is not None:
        extra = sorted(set(holds) - held)
        if extra:
            fail(f"{len(extra)} hold requirements are not hold arcs of the view, such as {extra[0]}")
    header = ("/* Clock-to-output tables set to the min analysis by scripts/view_min_arcs.py "
              f"from {table} ({len(changed)} tables)"
              + (f", hold constraints from {sys.argv[3]} ({len(held)})" if holds is not None else "")
              + " */\n")
    with open(view, "w") as sink:
        sink.write(header)
        sink.writelines(out)
    print(f"view_min_arcs.py: {len(changed)} clock-to-output tables of {view} set to the min analysis"
          + (f", {len(held)} hold constraints set" if holds is not None else ""))


if __name__ == "__main__":
    main()
