# ============================================================================
# dump_placement.py : instance boxes of a placed database as text
# ============================================================================

# Run as: openroad -python -exit scripts/dump_placement.py DATABASE OUTPUT
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

with open(sys.argv[2], "w") as output:
    die = block.getDieArea()
    output.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
    for instance in block.getInsts():
        master = instance.getMaster()
        box = instance.getBBox()
        kind = "macro" if master.isBlock() else ("tap" if master.getType() in ("CORE_WELLTAP", "ENDCAP") else "cell")
        output.write(f"{kind} {instance.getName()} {box.xMin() / scale} {box.yMin() / scale} "
                     f"{box.xMax() / scale} {box.yMax() / scale}\n")
