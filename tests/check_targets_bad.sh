#!/usr/bin/env bash
# ============================================================================
# check_targets_bad.sh : layout target check on good and damaged databases
# ============================================================================

# Usage: tests/check_targets_bad.sh [BANK_DATABASE [TOP_DATABASE]]
# Damaged copies are written to CHECK_WORK, or to a temporary folder.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bank=${1:-$root/build/bank/placed.odb}
top=${2:-$root/build/compactor/placed.odb}
if [[ -n ${CHECK_WORK:-} ]]; then
  work=$CHECK_WORK
  mkdir -p "$work"
else
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi

for database in "$bank" "$top"; do
  if [[ ! -f $database ]]; then
    echo "missing placed database $database (make bank-place, make compactor-place)"
    exit 1
  fi
done

passed=0
failed=0

# Expect an exit status and a table row (target and result) or an error line.
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local actual=0
  openroad -python -exit "$root/scripts/check_targets.py" "$@" >"$work/$name.log" 2>&1 || actual=$?
  if [[ $actual -eq $status ]] && grep -Eq "$pattern" "$work/$name.log"; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $actual, expected $status and /$pattern/)"
    grep -E "(PASS|FAIL|REPORT|UNCHECKED)$|^ERROR" "$work/$name.log" || tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

cat >"$work/damage.py" <<'PYTHON'
import sys

import odb

fault, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def signal_net():
    for net in block.getNets():
        if net.getSigType() == "SIGNAL" and net.getITermCount() > 1 and net.getWire() is None:
            return net
    raise SystemExit("no unrouted signal net")


def add_wire(layers):
    """One path across the core, a via between each pair of layers."""
    net = signal_net()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = core.xMin() + 20 * units
    y = core.yMin() + 20 * units
    encoder.newPath(tech.findLayer(layers[0]), "ROUTED")
    encoder.addPoint(x, y)
    for lower, upper in zip(layers, layers[1:]):
        x += 5 * units
        encoder.addPoint(x, y)
        via = next(via for via in tech.getVias()
                   if {via.getBottomLayer().getName(), via.getTopLayer().getName()} == {lower, upper})
        encoder.addTechVia(via)
    encoder.addPoint(x, y + 5 * units)
    encoder.end()


if fault == "slvt":
    # Every other logic cell goes to its SLVT twin.
    swapped = 0
    for index, inst in enumerate(block.getInsts()):
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() != "CORE" or index % 2:
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and twin != master and inst.swapMaster(twin):
            swapped += 1
    print(f"swapped {swapped} cells")
elif fault == "channel":
    # The upper bank of the left column moves 8.5 um north, which widens its
    # channel to just over the limit and keeps it inside the die.
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "bank"]
    left = min(inst.getBBox().xMin() for inst in banks)
    upper = max((inst for inst in banks if inst.getBBox().xMin() == left),
                key=lambda inst: inst.getBBox().yMin())
    x, y = upper.getLocation()
    upper.setPlacementStatus("PLACED")
    upper.setLocation(x, y + round(8.5 * units))
    upper.setPlacementStatus("FIRM")
    print(f"moved {upper.getName()}")
elif fault.startswith("wire_"):
    add_wire(fault.split("_")[1:])
elif fault == "supply_m7":
    net = block.findNet("VDD")
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, tech.findLayer("M7"), core.xMin(), core.yMin() + 10 * units,
                      core.xMax(), core.yMin() + 11 * units, "STRIPE")
elif fault == "no_m8":
    removed = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if not box.isVia() and box.getTechLayer().getName() == "M8":
                    odb.dbSBox_destroy(box)
                    removed += 1
    print(f"removed {removed} M8 straps")
else:
    raise SystemExit(f"unknown fault {fault}")

odb.write_db(db, target)
PYTHON

damage() {
  local fault=$1 source=$2
  openroad -python -exit "$work/damage.py" "$fault" "$source" "$work/$fault.odb" >"$work/$fault.damage.log" 2>&1
  if [[ ! -f $work/$fault.odb ]]; then
    echo "FAIL  damage $fault"
    tail -5 "$work/$fault.damage.log"
    exit 1
  fi
}

for fault in slvt wire_M7 wire_M1_M2 wire_M2_M3_M4 supply_m7; do
  damage $fault "$bank"
done
for fault in channel no_m8 wire_M7_M8; do
  damage $fault "$top"
done

# ----------------------------------------------------------------------------
# Good databases
# ----------------------------------------------------------------------------

expect bank_placed 0 "^partition utilization .* REPORT$" bank "$bank"
expect top_placed 0 "^channels between banks .* PASS$" compactor "$top"
expect bank_wired_in_band 0 "^signal wire layers +M2 to M6 +M2 M3 M4 .* PASS$" bank "$work/wire_M2_M3_M4.odb"

# ----------------------------------------------------------------------------
# Damaged databases and settings
# ----------------------------------------------------------------------------

expect bank_slvt 1 "^SLVT share of cells .* FAIL$" bank "$work/slvt.odb"
expect bank_wire_m7 1 "^signal wire layers .*M7: 1 nets.* FAIL$" bank "$work/wire_M7.odb"
expect bank_wire_m1 1 "^signal wire layers .*M1: 1 nets.* FAIL$" bank "$work/wire_M1_M2.odb"
expect bank_supply_m7 1 "^supply strap layers .* FAIL$" bank "$work/supply_m7.odb"
expect top_channel 1 "^channels between banks .* FAIL$" compactor "$work/channel.odb"
expect top_no_m8 1 "^power mesh layers .*none for .* FAIL$" compactor "$work/no_m8.odb"
expect top_wire_m8 1 "^signal wire layers .*M8: 1 nets.* FAIL$" compactor "$work/wire_M7_M8.odb"

sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M7/' "$root/flow/bank/config.mk" >"$work/bank_m7.mk"
expect bank_layer_setting 1 "^routing layer settings .* FAIL$" bank "$bank" --config "$work/bank_m7.mk"

# ----------------------------------------------------------------------------
# Inputs the check cannot judge
# ----------------------------------------------------------------------------

printf 'not a database\n' >"$work/text.odb"
expect missing_database 2 "^ERROR .* is missing" bank "$work/none.odb"
expect not_a_database 2 "^ERROR .* is not an OpenDB database" bank "$work/text.odb"
expect wrong_level 2 "^ERROR .* holds compactor, not bank" bank "$top"
expect unrouted_as_routed 2 "^ERROR .* no signal net has a wire" bank "$bank" --routed

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
