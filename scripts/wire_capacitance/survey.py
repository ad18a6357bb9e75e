# Routed wire survey

import os
import sys
import time

import odb
import openroad

folder = os.environ["SURVEY_OUT"]
start = time.time()


def progress(message):
    print(f"survey: {time.time() - start:7.1f} s  {message}", flush=True)


# Wait for memory, because the detailed route beside this session must not swap
def wait_for_memory(step, needed_gb=8):
    while True:
        with open("/proc/meminfo") as meminfo:
            fields = dict(line.split(":", 1) for line in meminfo)
        available = int(fields["MemAvailable"].split()[0]) / 1048576
        if available >= needed_gb:
            progress(f"{available:.1f} GB available before {step}")
            return
        progress(f"{available:.1f} GB available, waiting before {step}")
        time.sleep(30)


tech = openroad.Tech()
design = openroad.Design(tech)


# Run Tcl and stop on its first error, which evalTclString would pass over
def run(command):
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{puts \"survey: error: $message\"; exit 1}}")


# Load the routed database with the flow's own settings
wait_for_memory("loading")
run("source flow/load.tcl")
run("source flow/settings/cts.tcl")
run("source flow/checks.tcl")
run("load_stage $::env(ROUTED) slow")
run("set ::clock_tree_built 1")
run("read_constraints")
run("set_propagated_clock [all_clocks]")
run("set_wire_rc -clock -layer $clock_wire_layer")
progress("loaded the routed database")

block = design.getBlock()
dbu = block.getDefUnits()
ops = odb.dbWireDecoder


def via_name(via):
    bottom = via.getBottomLayer()
    top = via.getTopLayer()
    low = min(bottom.getRoutingLevel(), top.getRoutingLevel())
    return f"V{low}", bottom, top


# Decode each signal net's routed wire
routing_layers = [layer.getName() for layer in block.getDataBase().getTech().getLayers() if layer.getRoutingLevel() > 0]
via_layers = [f"V{level}" for level in range(1, len(routing_layers))]
columns = ["net", "kind", "pins", "hpwl_um", "routed_um", "db_routed_um", "patches"]
columns += [f"{name}_um" for name in routing_layers] + [f"{name}_count" for name in via_layers]
with open(f"{folder}/wires.csv", "w") as out:
    out.write(",".join(columns) + "\n")
    count = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        xs, ys = [], []
        kind = "signal"
        for iterm in net.getITerms():
            if iterm.getSigType() == "CLOCK" and iterm.isInputSignal():
                kind = "clock"
            found, x, y = iterm.getAvgXY()
            if not found:
                box = iterm.getBBox()
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            xs.append(x)
            ys.append(y)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            ys.append((box.yMin() + box.yMax()) // 2)
        if len(xs) < 2:
            continue
        hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        lengths = dict.fromkeys(routing_layers, 0)
        vias = dict.fromkeys(via_layers, 0)
        patches = 0
        wire = net.getWire()
        if wire is not None:
            decoder = ops()
            decoder.begin(wire)
            layer = None
            previous = None
            op = decoder.next()
            while op != ops.END_DECODE:
                if op in (ops.PATH, ops.JUNCTION, ops.SHORT, ops.VWIRE):
                    layer = decoder.getLayer().getName()
                    previous = None
                elif op in (ops.POINT, ops.POINT_EXT):
                    point = decoder.getPoint() if op == ops.POINT else decoder.getPoint_ext()
                    if previous is not None:
                        lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point[:2]
                elif op in (ops.VIA, ops.TECH_VIA):
                    via = decoder.getVia() if op == ops.VIA else decoder.getTechVia()
                    name, bottom, top = via_name(via)
                    vias[name] += 1
                    layer = top.getName() if layer == bottom.getName() else bottom.getName()
                elif op == ops.RECT:
                    patches += 1
                op = decoder.next()
        routed = sum(lengths.values()) / dbu
        db_routed = design.getNetRoutedLength(net) / dbu if wire is not None else 0
        row = [net.getName().replace("\\", ""), kind, str(len(xs)), f"{hpwl:.4f}", f"{routed:.4f}", f"{db_routed:.4f}", str(patches)]
        row += [f"{lengths[name] / dbu:.4f}" for name in routing_layers] + [str(vias[name]) for name in via_layers]
        out.write(",".join(row) + "\n")
        count += 1
        if count % 20000 == 0:
            progress(f"decoded {count} nets")
progress(f"decoded {count} nets to wires.csv")

# Estimate every net from placement
wait_for_memory("placement estimate")
run("estimate_parasitics -placement")
run(f"""
set handle [open {folder}/estimate.csv w]
puts $handle "net,est_wire_f,est_total_f,est_res"
set scene [sta::cmd_scene]
foreach net [get_nets *] {{
  puts $handle "[string map {{\\\\ {{}}}} [get_full_name $net]],[$net wire_capacitance $scene max],[$net capacitance $scene max],[rsz::sum_parasitic_network_resist $net]"
}}
close $handle
""")
progress("wrote estimate.csv")

# Time both parasitics on the same paths
run(f"""
proc write_paths {{path count}} {{
  set handle [open $path w]
  set rank 0
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {{
    incr rank
    set slack [$end slack]
    set pins {{}}
    foreach pin [[$end path] pins] {{
      set net [$pin net]
      if {{$net ne "NULL" && $net ne ""}} {{
        lappend pins "[get_full_name $pin]=[string map {{\\\\ {{}}}} [get_full_name $net]]"
      }}
    }}
    puts $handle "$rank [get_full_name [$end pin]] $slack [join $pins {{ }}]"
  }}
  close $handle
}}
""")
run(f'puts "survey: placement estimate setup WNS [format %.1f [sta::worst_slack -max]] ps"')
run(f"write_paths {folder}/paths_estimate.txt 300")
run(f"report_checks -path_delay max -fields {{cap slew fanout}} -digits 1 > {folder}/worst_estimate.rpt")
progress("wrote the estimate's worst paths")

wait_for_memory("reading the SPEF")
run("read_spef -corner slow $::env(SPEF)")
run(f'puts "survey: extracted setup WNS [format %.1f [sta::worst_slack -max]] ps"')
run(f"write_paths {folder}/paths_extracted.txt 300")
run(f"report_checks -path_delay max -fields {{cap slew fanout}} -digits 1 > {folder}/worst_extracted.rpt")
run(f"""
set handle [open {folder}/extracted_sta.csv w]
puts $handle "net,ext_wire_f,ext_total_f,ext_res"
set scene [sta::cmd_scene]
foreach net [get_nets *] {{
  puts $handle "[string map {{\\\\ {{}}}} [get_full_name $net]],[$net wire_capacitance $scene max],[$net capacitance $scene max],[rsz::sum_parasitic_network_resist $net]"
}}
close $handle
""")
progress("done")
