# ============================================================================
# check_budget_table.py : bank port budgets, document against SDC and sign-off
# ============================================================================

# Run as: python3 scripts/check_budget_table.py [--doc D] [--sdc S] [--config C] [--rtl R]
# Exit status 0 when the table agrees with both, 1 on a mismatch, 2 when an
# input cannot be read.

import argparse
import fnmatch
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE_TITLE = "Bank port budgets"
MODES = ("func", "shift")
CLOCK_PORT = "clk"

# The SDC runs in a Tcl interpreter whose timing commands only record their
# arguments. The sign-off helper is not sourced, and a budget's reference is
# its clock alone, which is all the table states.
SDC_STUBS = r"""
set ::calls {}
proc record {args} { lappend ::calls $args }
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
                 set_load set_driving_cell set_input_delay set_output_delay} {
  proc $command {args} "record $command {*}\$args"
}
proc get_ports {patterns} { return [lmap pattern $patterns { list port $pattern }] }
proc get_clocks {names} { return $names }
proc get_lib_cells {names} { return $names }
proc all_inputs {} { return [list [list all inputs]] }
proc all_outputs {} { return [list [list all outputs]] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
rename source tcl_source
proc source {file} {
  if {[string match /opt/signoff/* $file]} { return }
  uplevel 1 [list tcl_source $file]
}
"""


class InputError(Exception):
    pass


class Mismatch(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as source:
        return source.read()


def bank_ports(path):
    text = read(path)
    header = text[text.index("module bank"):text.index(");")]
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", header, re.M):
        ports[name] = direction
    if not ports:
        raise InputError(f"no ports found in {path}")
    return ports


def table_rows(text, title):
    """Rows of a simple table under '.. table:: title', continuation lines joined."""
    marker = text.find(f".. table:: {title}")
    if marker < 0:
        raise InputError(f"no table '{title}'")
    lines = text[marker:].splitlines()[1:]
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"\s*=+( +=+)+\s*", line)]
    if len(rules) < 3:
        raise InputError(f"table '{title}' is not a simple table")
    rule = lines[rules[0]]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]

    def cells(line):
        padded = line.ljust(len(rule))
        return [padded[start:(spans[index + 1][0] if index + 1 < len(spans) else len(padded))].strip()
                for index, (start, _) in enumerate(spans)]

    header = [" ".join(words).strip() for words in zip(*(cells(line) for line in lines[rules[0] + 1:rules[1]]))]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        values = cells(line)
        if values[0] or not rows:
            rows.append(values)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], values)]
    return header, rows


def sdc_calls(path, mode):
    try:
        import tkinter
        interpreter = tkinter.Tcl()
    except Exception as error:
        raise InputError(f"no Tcl interpreter to read the SDC ({error})")
    interpreter.eval(SDC_STUBS)
    interpreter.eval(f"set ::env(SIGNOFF_MODE) {mode}")
    try:
        interpreter.eval(f"source {{{path}}}")
    except Exception as error:
        raise InputError(f"{path} in mode {mode}: {error}")
    calls = []
    for index in range(int(interpreter.eval("llength $::calls"))):
        call = interpreter.eval(f"lindex $::calls {index}")
        calls.append([str(word) for word in interpreter.splitlist(call)])
    return interpreter, calls


# ----------------------------------------------------------------------------
# Constraints of each port
# ----------------------------------------------------------------------------

def targets(interpreter, words, ports):
    """Port names that the last word of a command applies to."""
    names = set()
    for item in interpreter.splitlist(words[-1]):
        kind, pattern = interpreter.splitlist(item)
        if kind == "all":
            names |= {name for name, direction in ports.items()
                      if direction == pattern[:-1] and name != CLOCK_PORT}
        else:
            base = re.sub(r"\[\*\]$", "", pattern)
            if base not in ports:
                raise Mismatch(f"the SDC names a port {pattern} that the bank does not have")
            names.add(base)
    return names


def option(words, name):
    return words[words.index(name) + 1] if name in words else None


def constraints(path, mode, ports):
    interpreter, calls = sdc_calls(path, mode)
    found = {name: {"input": {}, "output": {}, "held": None, "driver": None, "load": None} for name in ports}
    for call in calls:
        command, words = call[0], call[1:]
        if command in ("set_input_delay", "set_output_delay"):
            side = "input" if command == "set_input_delay" else "output"
            bound = "min" if "-min" in words else "max"
            value = float(words[-2])
            for name in targets(interpreter, words, ports):
                found[name][side][bound] = value
        elif command == "set_case_analysis":
            for name in targets(interpreter, words, ports):
                found[name]["held"] = words[0]
        elif command == "set_driving_cell":
            for name in targets(interpreter, words, ports):
                found[name]["driver"] = option(words, "-lib_cell")
        elif command == "set_load":
            for name in targets(interpreter, words, ports):
                found[name]["load"] = float(words[0])
    return found


def budget_entry(config, name, mode):
    """The first [[timing.port]] entry of the sign-off configuration that binds a port."""
    for entry in config.get("timing", {}).get("port", []):
        if mode in entry.get("modes", MODES) and (fnmatch.fnmatchcase(name, entry["name"])
                                                  or fnmatch.fnmatchcase(f"{name}[0]", entry["name"])):
            return entry
    return None


# ----------------------------------------------------------------------------
# Table cells
# ----------------------------------------------------------------------------

def delay_cell(text):
    """'0 to 600' gives (0, 600), 'held at 1' gives ('held', '1'), 'none' gives None."""
    text = text.replace(",", "")
    if text == "none":
        return None
    match = re.fullmatch(r"(-?\d+(?:\.\d+)?) to (-?\d+(?:\.\d+)?)", text)
    if match:
        return (float(match.group(1)), float(match.group(2)))
    match = re.fullmatch(r"held at ([01])", text)
    if match:
        return ("held", match.group(1))
    raise InputError(f"cannot read the delay '{text}'")


def compare_row(row, columns, ports, sdc, config, mode, seen):
    group = row[columns["Group"]]
    names = re.findall(r"``(\w+)``", row[columns["Ports"]])
    if not names:
        raise InputError(f"group {group} names no port")
    for name in names:
        if name not in ports:
            raise Mismatch(f"group {group}: the bank has no port {name}")
    driver = row[columns["Driver"]]
    load = row[columns["Load (fF)"]]

    for side in ("input", "output"):
        cell = delay_cell(row[columns[f"{side.capitalize()}, {mode} (ps)"]])
        members = [name for name in names if ports[name] == side]
        if not members:
            if cell is not None:
                raise Mismatch(f"group {group}: {side} delay in {mode} given, but no port of it is an {side}")
            continue
        if cell is None:
            raise Mismatch(f"group {group}: {', '.join(members)} have no {side} delay in {mode} in the table")
        for name in members:
            seen.add(name)
            facts = sdc[name]
            if cell[0] == "held":
                if facts["held"] != cell[1] or facts[side]:
                    raise Mismatch(f"{name} in {mode}: table says held at {cell[1]}, SDC holds it at "
                                   f"{facts['held']} with delays {facts[side]}")
                continue
            sdc_delay = (facts[side].get("min"), facts[side].get("max"))
            if sdc_delay != cell:
                raise Mismatch(f"{name} in {mode}: table gives {side} delay {cell[0]:g} to {cell[1]:g} ps, "
                               f"SDC sets {sdc_delay[0]} to {sdc_delay[1]}")
            entry = budget_entry(config, name, mode)
            if entry is None:
                raise Mismatch(f"{name} in {mode}: no sign-off port budget binds it")
            budget = tuple(1000.0 * value for value in entry[f"{side}_ns"])
            if budget != cell:
                raise Mismatch(f"{name} in {mode}: table gives {side} delay {cell[0]:g} to {cell[1]:g} ps, "
                               f"sign-off entry '{entry['name']}' gives {budget[0]:g} to {budget[1]:g}")
            if side == "input" and (facts["driver"] != driver or entry.get("driver") != driver):
                raise Mismatch(f"{name} in {mode}: table gives driver {driver}, SDC {facts['driver']}, "
                               f"sign-off {entry.get('driver')}")
            if side == "output" and (facts["load"] != float(load) or float(entry.get("load_ff", -1)) != float(load)):
                raise Mismatch(f"{name} in {mode}: table gives load {load} fF, SDC {facts['load']}, "
                               f"sign-off {entry.get('load_ff')}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "integration.rst"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "bank.sdc"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "bank.toml"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "bank.sv"))
    arguments = parser.parse_args()

    try:
        ports = bank_ports(arguments.rtl)
        config = tomllib.loads(read(arguments.config))
        header, rows = table_rows(read(arguments.doc), TABLE_TITLE)
        columns = {name: index for index, name in enumerate(header)}
        needed = ["Group", "Ports", "Driver", "Load (fF)"] + [f"{side}, {mode} (ps)" for mode in MODES
                                                              for side in ("Input", "Output")]
        missing = [name for name in needed if name not in columns]
        if missing:
            raise InputError(f"table '{TABLE_TITLE}' lacks the columns {', '.join(missing)}")

        listed = {}
        for mode in MODES:
            sdc = constraints(arguments.sdc, mode, ports)
            seen = set()
            for row in rows:
                for name in compare_row(row, columns, ports, sdc, config, mode, seen):
                    listed.setdefault(name, set()).add(row[columns["Group"]])
            for name, facts in sdc.items():
                if name != CLOCK_PORT and (facts["input"] or facts["output"] or facts["held"]) and name not in seen:
                    raise Mismatch(f"{name} is constrained in {mode} but not in the table")
        for name, groups in listed.items():
            if len(groups) > 1:
                raise Mismatch(f"{name} is listed in groups {', '.join(sorted(groups))}")
        unlisted = sorted(set(ports) - set(listed) - {CLOCK_PORT})
        if unlisted:
            raise Mismatch(f"ports missing from the table: {', '.join(unlisted)}")
    except InputError as error:
        print(f"ERROR check_budget_table.py: {error}")
        return 2
    except Mismatch as error:
        print(f"FAIL  check_budget_table.py: {error}")
        return 1
    print(f"check_budget_table.py: {len(rows)} groups, {len(listed)} ports agree with "
          f"{os.path.relpath(arguments.sdc, ROOT)} and {os.path.relpath(arguments.config, ROOT)} in "
          f"{' and '.join(MODES)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
