import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IN_DB"])
block = database.getChip().getBlock()
# routed segments of the signal nets, in database units
# The DEF that the GDS is streamed from gives a path one extension at each end, while the database keeps one per
# segment, so a short end segment can lose a few nanometres of metal in the GDS. The GDS adds these shapes back.
count = 0
with open(os.environ["OUT"], "w") as out:
    out.write(f"units {block.getDbUnitsPerMicron()}\n")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                out.write(f"{shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}\n")
                count += 1
print(f"wires: {count} segments written to {os.environ['OUT']}")
