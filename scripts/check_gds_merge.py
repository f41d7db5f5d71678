# ============================================================================
# check_gds_merge.py : banks and SRAMs inside the top's GDS
# ============================================================================

# Run as: klayout -zz -r scripts/check_gds_merge.py -rd gds=TOP_GDS
# Exit status 0 when the top holds eight placed banks, each with its own
# layout and four SRAM cells, 1 otherwise, 2 when the file cannot be read.
import os
import sys

import pya

TOP = "compactor"
BANK = "bank"
SRAM = "fakeram7_256x32"
BANK_COUNT = 8
SRAMS_PER_BANK = 4


def placements(parent, name):
    count = 0
    for inst in parent.each_inst():
        if inst.cell.name == name:
            count += inst.size()
    return count


def fail(message):
    print(f"FAIL  check_gds_merge.py: {message}")
    sys.exit(1)


if not os.path.isfile(gds):
    print(f"ERROR check_gds_merge.py: {gds} is missing")
    sys.exit(2)
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"ERROR check_gds_merge.py: {gds} could not be read ({error})")
    sys.exit(2)

top = layout.cell(TOP)
bank = layout.cell(BANK)
if top is None:
    fail(f"no cell {TOP}")
if bank is None:
    fail(f"no cell {BANK}")
if placements(top, BANK) != BANK_COUNT:
    fail(f"{TOP} places {placements(top, BANK)} banks, not {BANK_COUNT}")

# The bank's own shapes and cells, without the SRAMs, which have no layout in the kit
shapes = 0
for layer in layout.layer_indexes():
    shapes += bank.shapes(layer).size()
cells = sum(inst.size() for inst in bank.each_inst() if inst.cell.name != SRAM)
if shapes == 0 or cells == 0:
    fail(f"{BANK} is empty in {gds} ({shapes} shapes, {cells} cells): the bank's GDS was not merged")
if placements(bank, SRAM) != SRAMS_PER_BANK:
    fail(f"{BANK} places {placements(bank, SRAM)} SRAM cells, not {SRAMS_PER_BANK}")

sram = layout.cell(SRAM)
note = "empty" if sram.bbox().empty() else "with layout"
print(f"check_gds_merge.py: {BANK_COUNT} banks of {shapes} shapes and {cells} cells each, "
      f"{SRAMS_PER_BANK} SRAM cells in each ({note})")
