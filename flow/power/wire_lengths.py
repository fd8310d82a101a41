# Routed length of every net
import os
import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["POWER_ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Write one net a line with its length in um
out_path = os.path.join(os.environ["POWER_DIR"], "net_lengths.txt")
count = 0
with open(out_path, "w") as out:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        out.write(f"{net.getName()} {wire.getLength() / dbu:.3f}\n")
        count += 1
print(f"wire_lengths: {count} routed nets written to {out_path}")
