# SPEF net totals

import sys

spef_path, out_path = sys.argv[1], sys.argv[2]
names = {}
rows = 0

# Read the name map, then each net's caps and resistors
with open(spef_path) as spef, open(out_path, "w") as out:
    out.write("net,total_pf,ground_pf,coupling_pf,res_ohm,resistors,cap_nodes\n")
    section = None
    for line in spef:
        if section == "map":
            if line.startswith("*") and not line.startswith("*D_NET"):
                key, _, name = line.rstrip("\n").partition(" ")
                if name:
                    names[key] = name
                    continue
            if not line.strip():
                continue
            section = None
        if line.startswith("*NAME_MAP"):
            section = "map"
            print("spef: reading name map", flush=True)
            continue
        if line.startswith("*D_NET"):
            _, key, total = line.split()
            net = names.get(key, key).replace("\\", "")
            ground = coupling = resistance = 0.0
            resistors = nodes = 0
            section = "net"
            continue
        if section is None:
            continue
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*END"):
            out.write(f"{net},{total},{ground:.6g},{coupling:.6g},{resistance:.6g},{resistors},{nodes}\n")
            rows += 1
            if rows % 20000 == 0:
                print(f"spef: {rows} nets", flush=True)
            section = "between"
        elif section == "cap":
            fields = line.split()
            if len(fields) == 3:
                ground += float(fields[2])
                nodes += 1
            elif len(fields) == 4:
                coupling += float(fields[3])
        elif section == "res":
            fields = line.split()
            if len(fields) == 4:
                resistance += float(fields[3])
                resistors += 1

print(f"spef: wrote {rows} nets to {out_path}", flush=True)
