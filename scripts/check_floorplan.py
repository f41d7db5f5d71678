# ============================================================================
# check_floorplan.py : floorplan, pin and scan rules of a placed bank
# ============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py DATABASE [CONFIG]

import fnmatch
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = "fakeram7_256x32"
EAST_LAYERS = {"M4", "M6"}
THROUGH_LAYER = "M5"
M5_PITCH = 0.048
SLVT_SHARE_MAX = 35.0


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(\S.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


class Checks:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, value):
        self.rows.append((name, passed, value))

    def report(self):
        width = max(len(name) for name, _, _ in self.rows)
        for name, passed, value in self.rows:
            print(f"{'pass' if passed else 'FAIL'}  {name:<{width}}  {value}")
        failed = sum(1 for _, passed, _ in self.rows if not passed)
        print(f"{len(self.rows) - failed} passed, {failed} failed")
        return failed


# ----------------------------------------------------------------------------
# Utilization and Vt mix
# ----------------------------------------------------------------------------


def check_area(block, settings, checks):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units**2
    used = 0.0
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",):
            continue
        used += master.getWidth() * master.getHeight() / units**2
        if not master.isBlock():
            cells += 1
            slvt += master.getName().endswith("_SL")
    utilization = 100.0 * used / core_area
    limit = float(settings["BANK_UTILIZATION_MAX"])
    checks.add("utilization", utilization <= limit, f"{utilization:.1f}% (limit {limit:.0f}%)")
    share = 100.0 * slvt / max(cells, 1)
    checks.add("slvt share", share <= SLVT_SHARE_MAX,
               f"{share:.1f}% of {cells} cells (limit {SLVT_SHARE_MAX:.0f}%)")


# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------


# Pin centres of a master, placed by orientation inside the instance's box.
PLACE = {
    "R0": lambda x, y, w, h: (x, y),
    "MX": lambda x, y, w, h: (x, h - y),
    "MY": lambda x, y, w, h: (w - x, y),
    "R180": lambda x, y, w, h: (w - x, h - y),
    "R90": lambda x, y, w, h: (h - y, x),
    "R270": lambda x, y, w, h: (y, w - x),
    "MXR90": lambda x, y, w, h: (y, x),
    "MYR90": lambda x, y, w, h: (h - y, w - x),
}


def pin_centres(inst):
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    box = inst.getBBox()
    place = PLACE[inst.getOrient()]
    centres = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                x, y = place((shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2,
                             width, height)
                centres.append((box.xMin() + x, box.yMin() + y))
    return centres


def check_srams(block, settings, checks):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    checks.add("sram count", len(srams) == 4, str(len(srams)))
    if len(srams) != 4:
        return

    wrong = [inst.getName() for inst in srams if inst.getOrient() != "MY"]
    checks.add("sram orientation", not wrong, "MY" if not wrong else "not MY: " + ", ".join(wrong))

    west = []
    for inst in srams:
        edge = inst.getBBox().xMax() - units // 10
        west += [centre for centre in pin_centres(inst) if centre[0] < edge]
    checks.add("sram pins face east", not west, f"{len(west)} pin shapes off the east edge")

    columns = sorted({inst.getBBox().xMin() for inst in srams})
    checks.add("sram columns", len(columns) == 2, f"{len(columns)} at x {[c / units for c in columns]}")
    if len(columns) != 2:
        return
    width = srams[0].getMaster().getWidth()
    channel = (columns[1] - columns[0] - width) / units
    minimum = float(settings["SRAM_CHANNEL"])
    checks.add("sram channel", channel >= minimum - 1e-6, f"{channel:.3f} um (at least {minimum} um)")
    offset = (columns[0] - core.xMin()) / units
    checks.add("srams on west edge", offset < 1.0, f"outer column {offset:.3f} um from the core edge")

    # Keep-outs: the channel stays sparse for the outer column's pin logic,
    # and no cell lies within the row halo of a macro.
    low, high = columns[0] + width, columns[1]
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            continue
        if low < (box.xMin() + box.xMax()) // 2 < high:
            cells += master.getWidth() * master.getHeight()
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()
               if row.getBBox().xMin() >= low and row.getBBox().xMax() <= high)
    fill = 100.0 * cells / rows if rows else 100.0
    limit = float(settings["CHANNEL_DENSITY"])
    checks.add("channel fill", fill <= limit, f"{fill:.1f}% of its rows (limit {limit:.0f}%)")
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * units)
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for sram in srams:
            keep = sram.getBBox()
            if (box.xMin() < keep.xMax() + halo_x and keep.xMin() - halo_x < box.xMax()
                    and box.yMin() < keep.yMax() + halo_y and keep.yMin() - halo_y < box.yMax()):
                intruders += 1
    checks.add("sram keep-out", intruders == 0, f"{intruders} cells inside a halo")


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------


def check_pins(block, settings, checks):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pitch = round(M5_PITCH * units)
    misplaced = []
    off_track = []
    through_x = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misplaced.append(name + " (unplaced)")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if name.startswith("through_in"):
            side, layers = box.yMax() == die.yMax(), {THROUGH_LAYER}
        elif name.startswith("through_out"):
            side, layers = box.yMin() == die.yMin(), {THROUGH_LAYER}
        else:
            side, layers = box.xMax() == die.xMax(), EAST_LAYERS
        if not side or layer not in layers:
            misplaced.append(f"{name} on {layer}")
        if layer == THROUGH_LAYER:
            bit = re.search(r"\[(\d+)\]", name).group(1)
            through_x.setdefault(bit, set()).add(box.xMin())
            if (box.xMin() + die.dx()) % pitch != pitch // 2:
                off_track.append(name)
    checks.add("pin sides and layers", not misplaced,
               "east M4/M6, north/south M5" if not misplaced else ", ".join(misplaced[:8]))
    crooked = [bit for bit, xs in through_x.items() if len(xs) != 1]
    checks.add("through bits aligned", not crooked and bool(through_x),
               f"{len(through_x)} bits" if not crooked else f"bits {crooked[:8]} differ")
    checks.add("mirrored M5 on track", not off_track,
               f"die width {die.dx() / units:.3f} um" if not off_track else ", ".join(off_track[:8]))

    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    checks.add("routing layers", layers == ("M2", "M6"), f"{layers[0]} to {layers[1]}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def successors(net):
    """Scan inputs and ports reached from a net through repeaters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                continue
            if is_scan_flop(inst) and pin == "SI":
                found.append(inst)
            elif is_repeater(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet():
                        pending.append(output.getNet())
    return found


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "QN":
            return iterm.getNet()
    return None


def check_scan(block, settings, checks):
    count = int(settings["SCAN_CHAIN_COUNT"])
    limit = int(settings["SCAN_CHAIN_MAX"])
    pattern = settings["SYNCHRONIZER_PATTERN"]
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    lengths = []
    faults = []
    stitched = set()
    for chain in range(count):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        last = None
        while net is not None:
            found = successors(net)
            if len(found) != 1:
                faults.append(f"chain {chain} forks or breaks after {length} flops")
                break
            step = found[0]
            if isinstance(step, str):
                if step != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {step}")
                net = None
                break
            if step.getId() in stitched:
                faults.append(f"chain {chain} loops at {step.getName()}")
                break
            stitched.add(step.getId())
            length += 1
            last = step
            net = output_net(step)
        lengths.append(length)
        if last is not None and fnmatch.fnmatchcase(last.getName(), pattern):
            faults.append(f"chain {chain} ends on {last.getName()}")
    checks.add("scan chain count", len(lengths) == count and all(lengths), f"{count} chains")
    checks.add("scan chain length", max(lengths, default=0) <= limit,
               f"{lengths} flops (at most {limit})")
    checks.add("scan flops stitched", len(stitched) == len(flops),
               f"{len(stitched)} of {len(flops)}")
    checks.add("scan chain ends", not faults, "; ".join(faults[:4]) if faults else "scan_in to scan_out")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main(arguments):
    if not arguments:
        print("usage: check_floorplan.py DATABASE [CONFIG]")
        return 2
    database = arguments[0]
    config = arguments[1] if len(arguments) > 1 else os.path.join(ROOT, "flow/bank/config.mk")
    if not os.path.isfile(database):
        print(f"FAIL  database {database} is missing")
        return 1
    settings = read_settings(config)

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    checks = Checks()
    check_area(block, settings, checks)
    check_srams(block, settings, checks)
    check_pins(block, settings, checks)
    check_scan(block, settings, checks)
    return 1 if checks.report() else 0


if __name__ == "__main__":
    arguments = sys.argv[1:] or os.environ.get("CHECK_DATABASE", "").split()
    sys.exit(main(arguments))
