# ============================================================================
# through_bus_damage.py : damaged copies of databases for the pin table
# ============================================================================

# Run as: openroad -python -exit tests/cases/through_bus_damage.py FAULT SOURCE TARGET

import sys

import odb

fault, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()


def shift_pin(name, dx, dy):
    bterm = block.findBTerm(name)
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer, status = box.getTechLayer(), bpin.getPlacementStatus()
    corners = (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, *corners)
    bpin.setPlacementStatus(status)


def through_flop(bit):
    inst = block.findInst(f"through/through_out\\[{bit}\\]$_DFF_P_")
    if inst is None:
        raise SystemExit(f"no register of through bit {bit}")
    return inst


if fault == "port_removed":
    bterm = block.findBTerm("through_in[100]")
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
elif fault == "port_off_edge":
    shift_pin("through_out[300]", 0, round(2.0 * units))
elif fault == "port_layer":
    bterm = block.findBTerm("through_in[20]")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, tech.findLayer("M7"), *corners)
    bpin.setPlacementStatus("FIRM")
elif fault == "ports_swapped":
    # Two neighbouring ports trade nets, so each feeds the other's bank pin.
    first, second = block.findBTerm("through_in[3]"), block.findBTerm("through_in[4]")
    first_net, second_net = first.getNet(), second.getNet()
    first.disconnect()
    second.disconnect()
    first.connect(second_net)
    second.connect(first_net)
elif fault == "bank_pin_moved":
    # One bank input moves by an M5 pitch, so the top's abstract no longer
    # matches the bank and the bit no longer lines up.
    shift_pin("through_in[5]", round(0.048 * units), 0)
elif fault == "bank_bit_moved":
    # Both pins of one bit move together, so the bank stays straight but
    # the top was built with another abstract.
    shift_pin("through_in[6]", round(0.048 * units), 0)
    shift_pin("through_out[6]", round(0.048 * units), 0)
elif fault == "port_moved_along":
    shift_pin("through_in[10]", round(0.048 * units), 0)
elif fault == "bank_logic":
    # A gate between the input pin and the register, as a reset would add.
    flop = through_flop(7)
    data = flop.findITerm("D")
    net = data.getNet()
    gate = odb.dbInst_create(block, db.findMaster("AND2x2_ASAP7_75t_R"), "damage_gate")
    middle = odb.dbNet_create(block, "damage_net")
    data.disconnect()
    data.connect(middle)
    gate.findITerm("A").connect(net)
    gate.findITerm("B").connect(net)
    gate.findITerm("Y").connect(middle)
elif fault == "bank_gated":
    # The register moves onto the output of one of the bank's clock gates.
    flop = through_flop(9)
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    clock = gates[0].findITerm("GCLK").getNet()
    flop.findITerm("CLK").disconnect()
    flop.findITerm("CLK").connect(clock)
else:
    raise SystemExit(f"unknown fault {fault}")

odb.write_db(db, target)
print(f"damage {fault}: written {target}")
