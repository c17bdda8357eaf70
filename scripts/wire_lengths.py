# Routed length of every net with wires, in um, as net<TAB>length
# Usage: openroad -python -exit -no_splash scripts/wire_lengths.py ODB OUT.tsv
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
count = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        out.write(f"{net.getName()}\t{wire.getLength() / microns:.1f}\n")
        count += 1
if count == 0:
    sys.exit(f"FAIL no routed net in {sys.argv[1]}")
print(f"wire_lengths: {count} routed nets")
