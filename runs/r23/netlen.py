import os, odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(os.environ["OUT"], "w") as out:
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        length = wire.getLength() / dbu if wire else 0
        out.write(f"{net.getName()} {length:.2f} {len(net.getITerms())}\n")
