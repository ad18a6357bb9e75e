import os
from openroad import Design, Tech
tech = Tech(); design = Design(tech); design.readDb(os.environ["DB"])
block = design.getBlock()
for tap in os.environ["TAPS"].split():
    inst = block.findInst(tap)
    chain = []
    while inst is not None:
        chain.append(f"{inst.getName()}({inst.getMaster().getName()})")
        a = inst.findITerm("A")
        if a is None: break
        net = a.getNet()
        drv = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drv: chain.append(f"net {net.getName()} (port)"); break
        inst = drv[0].getInst()
        if inst.getName().startswith("clock_root"):
            chain.append(f"{inst.getName()}({inst.getMaster().getName()})"); break
    print(tap, " <- ".join(chain))
