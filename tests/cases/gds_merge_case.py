# ============================================================================
# gds_merge_case.py : small stand-ins for the top's merged GDS
# ============================================================================

# Run as: klayout -zz -r tests/cases/gds_merge_case.py -rd case=CASE -rd out=GDS
# good has the top's structure in miniature. empty_bank leaves the bank
# cell without layout, as a merge without the bank's GDS would, and
# seven_banks and three_srams drop one placement.
import pya

layout = pya.Layout()
layout.dbu = 0.001
sram = layout.create_cell("fakeram7_256x32")
inverter = layout.create_cell("INVx1_ASAP7_75t_R")
inverter.shapes(layout.layer(1, 0)).insert(pya.Box(0, 0, 100, 100))

bank = layout.create_cell("bank")
if case != "empty_bank":
    bank.shapes(layout.layer(20, 0)).insert(pya.Box(0, 0, 1000, 1000))
    bank.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(10, 10)))
for index in range(3 if case == "three_srams" else 4):
    bank.insert(pya.CellInstArray(sram.cell_index(), pya.Trans(index * 200, 0)))

top = layout.create_cell("compactor")
for index in range(7 if case == "seven_banks" else 8):
    top.insert(pya.CellInstArray(bank.cell_index(), pya.Trans(0, index * 2000)))
layout.write(out)
