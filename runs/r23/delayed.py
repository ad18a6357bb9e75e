import os
from openroad import Design, Tech
tech = Tech(); design = Design(tech); design.readDb(os.environ["DB"])
block = design.getBlock()
for inst in block.getInsts():
    n = inst.getName()
    if n.startswith("eco_port_clock_"):
        net = inst.findITerm("Y").getNet()
        loads = [i.getInst().getName() for i in net.getITerms() if i.isInputSignal()]
        print(n, loads)
