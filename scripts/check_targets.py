# ============================================================================
# check_targets.py : Vt mix, utilization, channels and layers
# ============================================================================

# Run as: openroad -python -exit scripts/check_targets.py LEVEL DATABASE [--routed] [--config CONFIG]
# Exit status 0 when every target is met, 1 on a miss, 2 when the check
# cannot run.

import argparse
import os
import re
import sys
import traceback

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SLVT_SHARE_MAX = 35.0
PARTITION_UTILIZATION = 54.0
BANK_CHANNEL_MAX = 10.0
BANK_MASTER = "bank"
BANK_COUNT = 8
DATABASE_MAGIC = b"EHTABDAN"

# Signal layers by level, and the supply layers that each level may or must use
SIGNAL_LAYERS = {"bank": ("M2", "M6"), "compactor": ("M2", "M7")}
SUPPLY_CEILING = {"bank": "M6", "compactor": "M9"}
SUPPLY_MESH = {"bank": (), "compactor": ("M8", "M9")}



class InputError(Exception):
    pass


# Fillers and decaps (LEF class CORE SPACER), taps and end caps carry no
# logic, so they count in neither the Vt mix nor the cell area. Tie cells are
# netlist cells and count.
def is_physical_only(master):
    kind = master.getType()
    return kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP")


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, measured, result):
        self.rows.append((target, limit, measured, result))

    def check(self, target, limit, measured, passed):
        self.add(target, limit, measured, "PASS" if passed else "FAIL")

    def print(self, title):
        header = ("Target", "Limit", "Measured", "Result")
        widths = [max(len(row[column]) for row in self.rows + [header]) for column in range(4)]
        rule = "-" * (sum(widths) + 6)
        print(title)
        print(rule)
        print(f"{header[0]:<{widths[0]}}  {header[1]:<{widths[1]}}  {header[2]:<{widths[2]}}  {header[3]}")
        print(rule)
        for target, limit, measured, result in self.rows:
            print(f"{target:<{widths[0]}}  {limit:<{widths[1]}}  {measured:<{widths[2]}}  {result}")
        print(rule)
        results = [row[3] for row in self.rows]
        print(", ".join(f"{results.count(result)} {word}" for result, word in
                        (("PASS", "passed"), ("FAIL", "failed"), ("REPORT", "reported"),
                         ("UNCHECKED", "not checked")) if result in results))
        return [row[0] for row in self.rows if row[3] == "FAIL"]


def read_settings(path):
    if not os.path.isfile(path):
        raise InputError(f"flow configuration {path} is missing")
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(\S.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def level_of(tech, name):
    layer = tech.findLayer(name)
    if layer is None or layer.getRoutingLevel() == 0:
        raise InputError(f"routing layer {name} is not in the technology")
    return layer.getRoutingLevel()


def layer_list(levels, names):
    return " ".join(names[level] for level in sorted(levels)) or "none"


# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------


def check_vt(block, table):
    counts = {"SL": 0, "L": 0, "R": 0, "other": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical_only(master):
            continue
        match = re.search(r"_(SL|L|R)$", master.getName())
        counts[match.group(1) if match else "other"] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise InputError("the database holds no standard cells")
    share = 100.0 * counts["SL"] / cells
    mix = f"{share:.1f}% of {cells} (SL {counts['SL']}, L {counts['L']}, R {counts['R']}"
    mix += f", other {counts['other']})" if counts["other"] else ")"
    table.check("SLVT share of cells", f"at most {SLVT_SHARE_MAX:.0f}%", mix, share <= SLVT_SHARE_MAX)


# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------


def check_utilization(block, table):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units**2
    if core_area <= 0:
        raise InputError("the database has no core area")
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units**2
        if master.isBlock():
            macros += area
        elif not is_physical_only(master):
            cells += area
    utilization = 100.0 * (cells + macros) / core_area

    # The specification sizes the core from this ratio but gives no
    # tolerance, so the figure is reported and not judged.
    table.add("partition utilization", f"{PARTITION_UTILIZATION:.0f}%, no tolerance",
              f"{utilization:.1f}% ({cells:.0f} um2 cells, {macros:.0f} um2 SRAMs, "
              f"{core_area:.0f} um2 core)", "REPORT")


# ----------------------------------------------------------------------------
# Channels between banks
# ----------------------------------------------------------------------------


def check_channels(block, table):
    units = block.getDbUnitsPerMicron()
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER]
    if len(banks) != BANK_COUNT:
        raise InputError(f"expected {BANK_COUNT} {BANK_MASTER} instances, found {len(banks)}")
    for inst in banks:
        if not inst.isPlaced():
            raise InputError(f"{inst.getName()} is not placed")

    columns = {}
    for inst in banks:
        columns.setdefault(inst.getBBox().xMin(), []).append(inst)
    if len(columns) != 2:
        edges = ", ".join(f"{x / units:.3f}" for x in sorted(columns))
        table.check("bank columns", "2 columns of 4", f"{len(columns)} columns at x {edges}", False)

    gaps = []
    for x in sorted(columns):
        column = sorted(columns[x], key=lambda inst: inst.getBBox().yMin())
        for lower, upper in zip(column, column[1:]):
            gap = (upper.getBBox().yMin() - lower.getBBox().yMax()) / units
            gaps.append((gap, lower.getName(), upper.getName()))
    if not gaps:
        raise InputError("no two banks share a column")
    widest = max(gaps)
    narrowest = min(gaps)
    measured = (f"{widest[0]:.3f} um widest ({widest[1]} to {widest[2]}), "
                f"{narrowest[0]:.3f} um narrowest, {len(gaps)} channels")
    table.check("channels between banks", f"at most {BANK_CHANNEL_MAX:g} um", measured,
                widest[0] <= BANK_CHANNEL_MAX + 1e-6 and narrowest[0] >= 0)


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------


def via_levels(via):
    return [layer.getRoutingLevel() for layer in (via.getBottomLayer(), via.getTopLayer())]


def wire_levels(wire):
    """Routing levels of the wire's segments and patches, and of its via tops."""
    metal = set()
    via_tops = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    level = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            level = decoder.getLayer().getRoutingLevel()
            last = None
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            point = tuple(decoder.getPoint() if opcode == decoder.POINT else decoder.getPoint_ext()[:2])
            if last is not None and point != last:
                metal.add(level)
            last = point
        elif opcode == decoder.RECT:
            metal.add(level)
        elif opcode in (decoder.VIA, decoder.TECH_VIA):
            via = decoder.getVia() if opcode == decoder.VIA else decoder.getTechVia()
            via_tops.add(via_levels(via)[1])
            level = decoder.getLayer().getRoutingLevel()
    return metal, via_tops


def check_layers(level, block, tech, settings, routed, table):
    names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers()
             if layer.getRoutingLevel() > 0}
    low_name, high_name = SIGNAL_LAYERS[level]
    low, high = level_of(tech, low_name), level_of(tech, high_name)
    band = f"{low_name} to {high_name}"

    # Signal wires: segments and patches in the band, vias ending in it. A
    # via from M1 is pin access and is allowed.
    used = {}
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        levels = set()
        wire = net.getWire()
        if wire is not None:
            metal, via_tops = wire_levels(wire)
            levels |= metal | via_tops
        swires = list(net.getSWires())
        for swire in swires:
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    levels.add(via_levels(via)[1])
                else:
                    levels.add(box.getTechLayer().getRoutingLevel())
        wired += wire is not None or bool(swires)
        for item in levels:
            used.setdefault(item, []).append(net.getName())
    if wired:
        stray = sorted(item for item in used if not low <= item <= high)
        detail = "; ".join(f"{names[item]}: {len(used[item])} nets, e.g. {used[item][0]}" for item in stray)
        table.check("signal wire layers", band, f"{layer_list(used, names)} ({wired} nets wired)"
                    + (f"; {detail}" if stray else ""), not stray)
    elif routed:
        raise InputError("a routed database was named, but no signal net has a wire")
    else:
        table.add("signal wire layers", band, "not routed, wires not checked", "UNCHECKED")
        setting = (settings.get("MIN_ROUTING_LAYER", "unset"), settings.get("MAX_ROUTING_LAYER", "unset"))
        table.check("routing layer settings", band, f"{setting[0]} to {setting[1]}",
                    setting == (low_name, high_name))

    # Signal pins
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.setdefault(box.getTechLayer().getRoutingLevel(), []).append(bterm.getName())
    if not pins:
        raise InputError("no signal pin is placed")
    stray = sorted(item for item in pins if not low <= item <= high)
    detail = "; ".join(f"{names[item]}: {pins[item][0]}" for item in stray)
    table.check("signal pin layers", band, layer_list(pins, names) + (f"; {detail}" if stray else ""),
                not stray)

    # Supply straps
    ceiling = level_of(tech, SUPPLY_CEILING[level])
    supply = {}
    nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not nets:
        raise InputError("the database has no supply net")
    for net in nets:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                supply.setdefault(box.getTechLayer().getRoutingLevel(), set()).add(net.getName())
    if not supply:
        raise InputError("no supply net has a strap")
    table.check("supply strap layers", f"at most {SUPPLY_CEILING[level]}",
                layer_list(supply, names), max(supply) <= ceiling)

    mesh = SUPPLY_MESH[level]
    if mesh:
        missing = [f"{net.getName()} on {name}" for name in mesh for net in nets
                   if net.getName() not in supply.get(level_of(tech, name), set())]
        straps = {name: sum(1 for net in nets for swire in net.getSWires() for box in swire.getWires()
                            if not box.isVia() and box.getTechLayer().getName() == name)
                  for name in mesh}
        measured = ", ".join(f"{straps[name]} on {name}" for name in mesh)
        table.check("power mesh layers", " and ".join(mesh) + " for every supply net",
                    measured + (f"; none for {', '.join(missing)}" if missing else ""), not missing)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def run(arguments):
    if not os.path.isfile(arguments.database):
        raise InputError(f"database {arguments.database} is missing")

    # read_db aborts the whole process on a file that is not a database, so
    # the header is looked at first.
    with open(arguments.database, "rb") as header:
        if header.read(len(DATABASE_MAGIC)) != DATABASE_MAGIC:
            raise InputError(f"{arguments.database} is not an OpenDB database")
    config = arguments.config or os.path.join(ROOT, "flow", arguments.level, "config.mk")
    settings = read_settings(config)

    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.database) is None or db.getChip() is None:
        raise InputError(f"{arguments.database} could not be read")
    block = db.getChip().getBlock()
    if block.getName() != arguments.level:
        raise InputError(f"{arguments.database} holds {block.getName()}, not {arguments.level}")

    table = Table()
    check_vt(block, table)
    if arguments.level == "bank":
        check_utilization(block, table)
    else:
        check_channels(block, table)
    check_layers(arguments.level, block, db.getTech(), settings, arguments.routed, table)
    failed = table.print(f"Targets of {arguments.level}: {arguments.database}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(prog="check_targets.py")
    parser.add_argument("level", choices=sorted(SIGNAL_LAYERS))
    parser.add_argument("database")
    parser.add_argument("--routed", action="store_true", help="the database must carry signal wires")
    parser.add_argument("--config", help="flow configuration (default flow/LEVEL/config.mk)")
    try:
        arguments = parser.parse_args(sys.argv[1:])
    except SystemExit:
        return 2
    try:
        return run(arguments)
    except InputError as error:
        print(f"ERROR  {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("ERROR  the check stopped")
        return 2


if __name__ == "__main__":
    sys.exit(main())
