# ============================================================================
# through_bus_pins.py : through-bus pin table from both levels' databases
# ============================================================================

# Run as: openroad -python -exit scripts/through_bus_pins.py TOP_DB BANK_DB OUTPUT [--run LABEL]
# Exit status 0 with the table written, 1 when a pin or path breaks a rule,
# 2 when a database cannot be read. Nothing is written unless every rule holds.

import argparse
import os
import re
import sys
import textwrap

import odb

HALF_BITS = 272
COLUMNS = (("left", "R0", ("bank_0", "bank_1", "bank_2", "bank_3")),
           ("right", "MY", ("bank_4", "bank_5", "bank_6", "bank_7")))
LAYER = "M5"
DATABASE_MAGIC = b"EHTABDAN"

# Cells that a path may pass besides the bank's one register
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
CLOCK_PINS = {"CLK"}
RESET_PINS = {"RESET", "RESETN", "RN", "SN", "SET", "SETN", "R", "S"}


class InputError(Exception):
    pass


class RuleError(Exception):
    pass


def load(path, design):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, "rb") as header:
        if header.read(len(DATABASE_MAGIC)) != DATABASE_MAGIC:
            raise InputError(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise InputError(f"{path} could not be read")
    block = database.getChip().getBlock()
    if block.getName() != design:
        raise InputError(f"{path} holds {block.getName()}, not {design}")
    return block


def stage_of(path):
    match = re.match(r"(\d_\d?_?[a-z_]+)\.odb$", os.path.basename(path))
    return match.group(1) if match else os.path.basename(path)


def microns(value, units):
    return f"{value / units:.3f}"


def kind_of(inst):
    name = inst.getMaster().getName()
    if name.startswith(BUFFERS):
        return "buffer"
    if name.startswith(INVERTERS):
        return "inverter"
    return "other"


def is_input(iterm):
    return iterm.getIoType() == "INPUT" or iterm.isInputSignal()


def signal_output(inst):
    outputs = [iterm for iterm in inst.getITerms()
               if iterm.getIoType() == "OUTPUT" and iterm.getSigType() in ("SIGNAL", "CLOCK")]
    if len(outputs) != 1:
        raise RuleError(f"{inst.getName()} ({inst.getMaster().getName()}) has {len(outputs)} outputs")
    return outputs[0]


# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------

def port_box(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise RuleError(f"{block.getName()} has no port {name}")
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        raise RuleError(f"{block.getName()} port {name} has {len(boxes)} pin shapes, not one")
    box = boxes[0]
    layer = box.getTechLayer().getName()
    if layer != LAYER:
        raise RuleError(f"{block.getName()} port {name} is on {layer}, not {LAYER}")
    if bterm.getFirstPinPlacementStatus() == "NONE":
        raise RuleError(f"{block.getName()} port {name} is not placed")
    return box


def edge_pin(block, name, edge):
    """Centre x of a port pin that must touch the given die edge."""
    box = port_box(block, name)
    die = block.getDieArea()
    touches = box.yMax() == die.yMax() if edge == "north" else box.yMin() == die.yMin()
    if not touches or box.xMin() < die.xMin() or box.xMax() > die.xMax():
        units = block.getDbUnitsPerMicron()
        raise RuleError(f"{block.getName()} port {name} at ({microns(box.xMin(), units)}, "
                        f"{microns(box.yMin(), units)}) is off the {edge} edge")
    return (box.xMin() + box.xMax()) // 2, box


# ----------------------------------------------------------------------------
# Paths through buffers
# ----------------------------------------------------------------------------

def sinks(net, inverted, passed, seen):
    """Loads behind a net through buffers and inverters: (terminal, inverted)."""
    if net.getName() in seen:
        raise RuleError(f"net {net.getName()} is reached twice")
    seen.add(net.getName())
    found = [(bterm, inverted) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not is_input(iterm):
            continue
        inst = iterm.getInst()
        kind = kind_of(inst)
        if kind == "other":
            found.append((iterm, inverted))
            continue
        passed.append(inst.getName())
        output = signal_output(inst).getNet()
        if output is None:
            raise RuleError(f"{inst.getName()} drives nothing")
        found += sinks(output, inverted ^ (kind == "inverter"), passed, seen)
    return found


def driver_through_buffers(net):
    """The first driver behind a net that is neither buffer nor inverter."""
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if len(drivers) + len(ports) != 1:
            raise RuleError(f"net {net.getName()} has {len(drivers) + len(ports)} drivers")
        if ports:
            return ports[0]
        inst = drivers[0].getInst()
        if kind_of(inst) == "other":
            return drivers[0]
        inputs = [iterm for iterm in inst.getITerms() if is_input(iterm) and iterm.getNet() is not None
                  and iterm.getSigType() in ("SIGNAL", "CLOCK")]
        if len(inputs) != 1:
            raise RuleError(f"{inst.getName()} has {len(inputs)} connected inputs")
        net = inputs[0].getNet()
    raise RuleError(f"net {net.getName()} lies behind more than 64 buffers")


def terminal_name(terminal):
    if isinstance(terminal, odb.dbBTerm):
        return terminal.getName()
    return f"{terminal.getInst().getName()}/{terminal.getMTerm().getName()}"


# ----------------------------------------------------------------------------
# Bank: pins and the one register of each bit
# ----------------------------------------------------------------------------

def bank_pins(bank):
    width = bank.getDieArea().dx()
    pins = {}
    for bit in range(HALF_BITS):
        x_in, box_in = edge_pin(bank, f"through_in[{bit}]", "north")
        x_out, box_out = edge_pin(bank, f"through_out[{bit}]", "south")
        if x_in != x_out:
            units = bank.getDbUnitsPerMicron()
            raise RuleError(f"bank through_in[{bit}] at x {microns(x_in, units)} and through_out[{bit}] "
                            f"at x {microns(x_out, units)} do not line up")
        pins[bit] = (x_in, box_in, box_out)
    return width, pins


def check_stage(bank, bit):
    """through_in[bit] reaches exactly one register, ungated and without reset,
    whose output reaches through_out[bit] without inversion."""
    net = bank.findBTerm(f"through_in[{bit}]").getNet()
    if net is None:
        raise RuleError(f"bank through_in[{bit}] is not connected")
    loads = sinks(net, False, [], set())
    if len(loads) != 1 or not isinstance(loads[0][0], odb.dbITerm) or loads[0][0].getMTerm().getName() != "D":
        names = ", ".join(terminal_name(terminal) for terminal, _ in loads)
        raise RuleError(f"bank through_in[{bit}] reaches {names or 'nothing'}, not one register's D")
    data, inverted = loads[0]
    flop = data.getInst()
    pins = {mterm.getName() for mterm in flop.getMaster().getMTerms()}
    if pins & RESET_PINS:
        raise RuleError(f"bank register {flop.getName()} of through bit {bit} has a set or reset pin")

    outputs = [iterm for iterm in flop.getITerms()
               if iterm.getMTerm().getName() in ("Q", "QN") and iterm.getNet() is not None]
    if len(outputs) != 1:
        raise RuleError(f"bank register {flop.getName()} has {len(outputs)} connected outputs")
    inverted ^= outputs[0].getMTerm().getName() == "QN"
    loads = [(terminal, flipped) for terminal, flipped in sinks(outputs[0].getNet(), inverted, [], set())
             if not (isinstance(terminal, odb.dbITerm) and terminal.getMTerm().getName() == "SI")]
    if len(loads) != 1 or not isinstance(loads[0][0], odb.dbBTerm) or loads[0][0].getName() != f"through_out[{bit}]":
        names = ", ".join(terminal_name(terminal) for terminal, _ in loads)
        raise RuleError(f"bank register {flop.getName()} reaches {names or 'nothing'}, not through_out[{bit}] alone")
    if loads[0][1]:
        raise RuleError(f"bank through bit {bit} is inverted between its pins")

    clock = [iterm for iterm in flop.getITerms() if iterm.getMTerm().getName() in CLOCK_PINS]
    if len(clock) != 1 or clock[0].getNet() is None:
        raise RuleError(f"bank register {flop.getName()} has no clock")
    root = driver_through_buffers(clock[0].getNet())
    if not isinstance(root, odb.dbBTerm) or root.getName() != "clk":
        raise RuleError(f"bank register {flop.getName()} is clocked from {terminal_name(root)}, not straight from clk")


# ----------------------------------------------------------------------------
# Top: bank columns and the nets between them
# ----------------------------------------------------------------------------

def column_instances(top):
    found = {}
    units = top.getDbUnitsPerMicron()
    for _, orientation, names in COLUMNS:
        previous = None
        for name in names:
            inst = top.findInst(name)
            if inst is None or inst.getMaster().getName() != "bank":
                raise RuleError(f"the top has no bank instance {name}")
            if inst.getOrient() != orientation:
                raise RuleError(f"{name} is {inst.getOrient()}, not {orientation}")
            box = inst.getBBox()
            if previous is not None:
                if box.xMin() != previous.xMin():
                    raise RuleError(f"{name} at x {microns(box.xMin(), units)} leaves its column")
                if box.yMax() > previous.yMin():
                    raise RuleError(f"{name} is not below the bank before it in its column")
            previous = box
            found[name] = inst
    return found


def bank_pin_box(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        raise RuleError(f"{inst.getName()} has no pin {name}")
    return iterm, iterm.getBBox()


def placed_box(inst, box, width):
    """A box of the bank's own database where the instance puts it."""
    origin = inst.getBBox()
    if inst.getOrient() == "R0":
        return (origin.xMin() + box.xMin(), origin.yMin() + box.yMin(),
                origin.xMin() + box.xMax(), origin.yMin() + box.yMax())
    return (origin.xMin() + width - box.xMax(), origin.yMin() + box.yMin(),
            origin.xMin() + width - box.xMin(), origin.yMin() + box.yMax())


def next_terminal(net, expected):
    loads = sinks(net, False, [], set())
    names = [terminal_name(terminal) for terminal, _ in loads]
    if names != [expected]:
        raise RuleError(f"net {net.getName()} reaches {', '.join(names) or 'nothing'}, not {expected}")
    if loads[0][1]:
        raise RuleError(f"net {net.getName()} is inverted on its way to {expected}")
    return loads[0][0]


def trace_column(top, banks, bank_data, column, bit):
    """Port x and bank x of one bank bit in one column, once every rule holds."""
    units = top.getDbUnitsPerMicron()
    width, pins = bank_data
    _, orientation, names = column
    offset = 0 if orientation == "R0" else HALF_BITS
    port_in, port_out = f"through_in[{offset + bit}]", f"through_out[{offset + bit}]"
    x_in, _ = edge_pin(top, port_in, "north")
    x_out, _ = edge_pin(top, port_out, "south")
    local_x, local_in, local_out = pins[bit]

    net = top.findBTerm(port_in).getNet()
    if net is None:
        raise RuleError(f"port {port_in} is not connected")
    positions = {"in": [], "out": []}
    for name in names:
        inst = banks[name]
        for side, local in (("in", local_in), ("out", local_out)):
            pin = f"through_{side}[{bit}]"
            iterm, box = bank_pin_box(inst, pin)
            expected = placed_box(inst, local, width)
            actual = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if actual != expected:
                raise RuleError(f"{name}/{pin} lies at {tuple(microns(v, units) for v in actual)} in the top's "
                                f"abstract but at {tuple(microns(v, units) for v in expected)} by the bank database")
            positions[side].append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        next_terminal(net, f"{name}/through_in[{bit}]")
        net = inst.findITerm(f"through_out[{bit}]").getNet()
        if net is None:
            raise RuleError(f"{name}/through_out[{bit}] is not connected")
    next_terminal(net, port_out)

    for side in ("in", "out"):
        for name, (x, _) in zip(names, positions[side]):
            if x != x_in:
                raise RuleError(f"{name}/through_{side}[{bit}] at x {microns(x, units)} does not line up with "
                                f"{port_in} at x {microns(x_in, units)}")
    if x_out != x_in:
        raise RuleError(f"{port_out} at x {microns(x_out, units)} does not line up with {port_in} "
                        f"at x {microns(x_in, units)}")
    return x_in, local_x


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows, title):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=74).splitlines() + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def document(arguments, top, rows, bank_edges):
    units = top.getDbUnitsPerMicron()
    top_stage, bank_stage = stage_of(arguments.top), stage_of(arguments.bank)
    final = top_stage == "6_final" and bank_stage == "6_final"
    title = "Osuna-PBC compactor: through-bus pins"
    lines = [
        ".. " + "=" * 75,
        ".. through_bus_pins.rst : through-bus pins of the block and its banks",
        ".. " + "=" * 75,
        "",
        ".. Generated by scripts/through_bus_pins.py (make through-bus-pins) from",
        f".. the top's {top_stage}.odb and the bank's {bank_stage}.odb. Edit the script, not this file.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    source = f" of {arguments.run}" if arguments.run else ""
    if final:
        lines += paragraph(f"This table was generated from the routed databases{source} of both levels.")
    else:
        lines += paragraph(f"""This table is a draft from the top's {top_stage} and the bank's
            {bank_stage} databases{source}, not from the routed ones. Pins are fixed at the pins
            stage, so their positions stand, but the nets may still gain buffers before
            routing.""")
    lines += heading("1. Bus", "=")
    lines += paragraph("""The shader cluster's L2 read-return bus crosses the block from the north edge
        to the south edge in exactly four cycles: ``through_out`` at edge ``t + 4`` equals
        ``through_in`` at edge ``t``. Bits [271:0] pass down the left column (``bank_0`` to
        ``bank_3``, R0) and bits [543:272] down the right column (``bank_4`` to ``bank_7``, MY).
        Each bank holds one register for each bit and the top holds none, so a bit is
        registered once in each of the four banks of its column.""")
    lines += paragraph("""The bus is opaque. Every bit is registered in every cycle on the core clock,
        with no reset, no enable and no clock gate, and no bit's value changes the handling of
        another. The generator checks this in the databases. Each bank input reaches exactly
        one register, through buffers at most, whose clock comes from ``clk`` through no gate
        and which has no set or reset pin, and the register drives its output pin alone and
        without inversion. At the top, each port and each bank output reaches exactly the next
        pin down its column, through buffers at most.""")
    lines += heading("2. Banks", "=")
    lines += paragraph(f"""Every through pin is on {LAYER}, with the inputs on the north edge and the
        outputs on the south edge of the block and of each bank. A bit enters and leaves each
        bank at the same x, and all pins of one bit share that x with the block's ports, so the
        bus runs straight down each column. The banks' places and the y of their pin centres
        are listed below.""")
    lines += table(("Bank", "Orientation", "Origin x (um)", "Origin y (um)", "North pins y (um)",
                    "South pins y (um)"), bank_edges, "Bank pin rows")
    die = top.getDieArea()
    lines += paragraph(f"""The block's die is {microns(die.dx(), units)} by {microns(die.dy(), units)} um.
        Its ``through_in`` pins are centred at y {microns(die.yMax() - arguments.pin_half, units)} um
        and its ``through_out`` pins at y {microns(die.yMin() + arguments.pin_half, units)} um.""")
    lines += heading("3. Pins", "=")
    lines += paragraph("""Each port of the block is listed below with the bank pin that carries its bit
        in each of the four banks of its column. Positions are pin centres in um from the die's
        west edge. The bank x is that of the bank's own database, and the absolute x is where
        the pins of all four banks stand in the block, after the right column's mirror.""")
    lines += table(("Port", "Edge", "Layer", "x (um)", "Banks", "Bank pin", "Bank x (um)", "Absolute x (um)"),
                   rows, "Through-bus pins")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("bank")
    parser.add_argument("output")
    parser.add_argument("--run", default="", help="the run or build that made the databases")
    arguments = parser.parse_args()

    try:
        top = load(arguments.top, "compactor")
        bank = load(arguments.bank, "bank")
        units = top.getDbUnitsPerMicron()
        if bank.getDbUnitsPerMicron() != units:
            raise InputError("the two databases have different units")

        bank_data = bank_pins(bank)
        for bit in range(HALF_BITS):
            check_stage(bank, bit)

        banks = column_instances(top)
        master = banks["bank_0"].getMaster()
        if (master.getWidth(), master.getHeight()) != (bank.getDieArea().dx(), bank.getDieArea().dy()):
            raise RuleError("the top's bank abstract is not the size of the bank's die")

        rows = {"in": [], "out": []}
        for column in COLUMNS:
            _, orientation, names = column
            for bit in range(HALF_BITS):
                x, local_x = trace_column(top, banks, bank_data, column, bit)
                offset = 0 if orientation == "R0" else HALF_BITS
                span = f"{names[0]} to {names[-1]}"
                for side, edge in (("in", "north"), ("out", "south")):
                    rows[side].append((f"``through_{side}[{offset + bit}]``", edge, LAYER, microns(x, units),
                                       span, f"``through_{side}[{bit}]``", microns(local_x, units),
                                       microns(x, units)))

        bank_edges = []
        for _, orientation, names in COLUMNS:
            for name in names:
                inst = banks[name]
                _, box_in = bank_pin_box(inst, "through_in[0]")
                _, box_out = bank_pin_box(inst, "through_out[0]")
                origin = inst.getBBox()
                bank_edges.append((f"``{name}``", orientation, microns(origin.xMin(), units),
                                   microns(origin.yMin(), units),
                                   microns((box_in.yMin() + box_in.yMax()) // 2, units),
                                   microns((box_out.yMin() + box_out.yMax()) // 2, units)))

        port = top.findBTerm("through_in[0]")
        box = [box for bpin in port.getBPins() for box in bpin.getBoxes()][0]
        arguments.pin_half = (box.yMax() - box.yMin()) // 2
        text = document(arguments, top, rows["in"] + rows["out"], bank_edges)
    except InputError as error:
        print(f"ERROR through_bus_pins.py: {error}")
        sys.exit(2)
    except RuleError as error:
        print(f"FAIL  through_bus_pins.py: {error}")
        sys.exit(1)

    temporary = arguments.output + ".part"
    with open(temporary, "w") as output:
        output.write(text)
    os.replace(temporary, arguments.output)
    print(f"through_bus_pins.py: {len(rows['in']) + len(rows['out'])} ports, "
          f"{8 * 2 * HALF_BITS} bank pins, written to {arguments.output}")


if __name__ == "__main__":
    main()
