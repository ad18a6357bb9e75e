# Wire RC fit against extraction

import csv
import json
import re
import sys

import numpy as np

folder = sys.argv[1] if len(sys.argv) > 1 else "."
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
vias = ["V1", "V2", "V3", "V4", "V5", "V6"]

# Take the platform's values in fF/um, ohm/um and ohm a cut
setrc_cap = {"M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}
setrc_res = {"M2": 46.2311, "M3": 36.3251, "M4": 20.3083, "M5": 19.3005, "M6": 11.8619, "M7": 12.5311}
setrc_via = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}
signal_res = 32.3151

# Take the signal wire capacitance that the estimate used from the flow's settings
with open("flow/settings/kit.tcl") as handle:
    signal_cap = float(re.search(r"^set signal_wire_capacitance ([0-9.]+)", handle.read(), re.M).group(1))


def progress(message):
    print(f"fit: {message}", flush=True)


def read_table(path, key="net"):
    with open(path) as handle:
        return {row[key]: row for row in csv.DictReader(handle)}


# Join routed wires, extraction and estimate by net name
wires = read_table(f"{folder}/wires.csv")

# Mark clock tree nets by name as well, because the tree's inner nets reach no clock pin
clock_name = re.compile(r"^clknet_|^clock_(tap|trunk|delay|root)|gated_clk$|^hclk$|^clk$")
for name, row in wires.items():
    if clock_name.search(name):
        row["kind"] = "clock"
spef = read_table(f"{folder}/spef_nets.csv")
estimate = read_table(f"{folder}/estimate.csv")
progress(f"{len(wires)} routed nets, {len(spef)} SPEF nets, {len(estimate)} estimated nets")

names = []
for name, row in wires.items():
    if row["kind"] != "signal" or float(row["routed_um"]) <= 0 or name not in spef:
        continue
    names.append(name)
missing = sum(1 for name, row in wires.items() if row["kind"] == "signal" and name not in spef)
progress(f"{len(names)} routed signal nets joined, {missing} signal nets missing from the SPEF")

length = np.array([[float(wires[n][f"{layer}_um"]) for layer in layers] for n in names])
cuts = np.array([[float(wires[n][f"{via}_count"]) for via in vias] for n in names])
pins = np.array([float(wires[n]["pins"]) for n in names])
hpwl = np.array([float(wires[n]["hpwl_um"]) for n in names])
routed = length.sum(axis=1)
total_cap = np.array([float(spef[n]["total_pf"]) for n in names]) * 1000
ground_cap = np.array([float(spef[n]["ground_pf"]) for n in names]) * 1000
coupling_cap = np.array([float(spef[n]["coupling_pf"]) for n in names]) * 1000
resistance = np.array([float(spef[n]["res_ohm"]) for n in names])
steiner = np.array([float(estimate[n]["est_wire_f"]) * 1e15 / signal_cap if n in estimate else np.nan for n in names])
results = {"nets": len(names)}


def least_squares(columns, target):
    solution, *_ = np.linalg.lstsq(columns, target, rcond=None)
    residual = target - columns @ solution
    return solution, 1 - residual.var() / target.var()


# Fit capacitance per um of each layer
cap_layers, cap_r2 = least_squares(length, total_cap)
cap_full, cap_full_r2 = least_squares(np.column_stack([length, cuts, pins]), total_cap)
ground_layers, _ = least_squares(length, ground_cap)
coupling_layers, _ = least_squares(length, coupling_cap)
progress(f"capacitance fit, R2 {cap_r2:.3f} by layer alone, {cap_full_r2:.3f} with vias and pins")

# Fit resistance per um of each layer and per cut
res_layers, res_r2 = least_squares(length, resistance)
res_full, res_full_r2 = least_squares(np.column_stack([length, cuts]), resistance)
via_res = res_full[len(layers):]
via_share = (cuts @ np.clip(via_res, 0, None)).sum() / resistance.sum()
progress(f"resistance fit, R2 {res_r2:.3f} by layer alone, {res_full_r2:.3f} with cuts, via share {via_share:.3f}")

results["layers"] = []
for i, layer in enumerate(layers):
    used = length[:, i] > 0
    results["layers"].append({
        "layer": layer, "nets": int(used.sum()), "um": float(length[:, i].sum()),
        "setrc_cap": setrc_cap[layer], "fit_cap": float(cap_layers[i]), "fit_cap_with_vias": float(cap_full[i]),
        "fit_ground": float(ground_layers[i]), "fit_coupling": float(coupling_layers[i]),
        "setrc_res": setrc_res[layer], "fit_res": float(res_layers[i]), "fit_res_with_vias": float(res_full[i]),
    })
results["vias"] = [{"via": via, "count": int(cuts[:, i].sum()), "setrc_res": setrc_via[via],
                    "fit_res": float(via_res[i]), "fit_cap": float(cap_full[len(layers) + i])} for i, via in enumerate(vias)]
results["fit_cap_per_pin"] = float(cap_full[-1])
results["cap_r2"] = [cap_r2, cap_full_r2]
results["res_r2"] = [res_r2, res_full_r2]
results["via_share"] = float(via_share)

# Compare totals against setRC applied to the routed wires
setrc_cap_routed = length @ np.array([setrc_cap[layer] for layer in layers])
setrc_res_routed = length @ np.array([setrc_res[layer] for layer in layers]) + cuts @ np.array([setrc_via[via] for via in vias])
results["totals"] = {
    "routed_um": float(routed.sum()), "steiner_um": float(np.nansum(steiner)), "hpwl_um": float(hpwl.sum()),
    "extracted_cap_ff": float(total_cap.sum()), "ground_cap_ff": float(ground_cap.sum()), "coupling_cap_ff": float(coupling_cap.sum()),
    "setrc_on_routed_cap_ff": float(setrc_cap_routed.sum()), "estimate_cap_ff": float(np.nansum(steiner) * signal_cap),
    "extracted_res_ohm": float(resistance.sum()), "setrc_on_routed_res_ohm": float(setrc_res_routed.sum()),
    "extracted_cap_per_um": float(total_cap.sum() / routed.sum()), "extracted_res_per_um": float(resistance.sum() / routed.sum()),
    "cuts_per_um": float(cuts.sum() / routed.sum()),
}


def spread(values):
    values = values[np.isfinite(values)]
    return {"median": float(np.median(values)), "p90": float(np.percentile(values, 90)),
            "p10": float(np.percentile(values, 10)), "count": int(values.size)}


# Compare routed length with the Steiner estimate
long_enough = steiner >= 2
results["ratio_steiner"] = spread(routed[long_enough] / steiner[long_enough])
results["ratio_steiner_weighted"] = float(routed[long_enough].sum() / steiner[long_enough].sum())
results["ratio_hpwl"] = spread(routed[hpwl >= 2] / hpwl[hpwl >= 2])
results["ratio_cap_per_net"] = spread(total_cap[long_enough] / (steiner[long_enough] * signal_cap))
by_length = []
for low, high in [(0, 2), (2, 10), (10, 30), (30, 100), (100, 1e9)]:
    chosen = (steiner >= low) & (steiner < high)
    by_length.append({"low": low, "high": high, "nets": int(chosen.sum()), "steiner_um": float(steiner[chosen].sum()),
                      "routed_um": float(routed[chosen].sum()), "cap_ff": float(total_cap[chosen].sum()),
                      "estimate_ff": float(steiner[chosen].sum() * signal_cap), "cuts": float(cuts[chosen].sum()),
                      "coupling_ff": float(coupling_cap[chosen].sum())})
results["by_steiner_length"] = by_length

# Collect the nets of the worst extracted paths
kinds = {name: row["kind"] for name, row in wires.items()}
index = {name: i for i, name in enumerate(names)}
worst = []
paths_used = 0
with open(f"{folder}/paths_extracted.txt") as handle:
    for line in handle:
        fields = line.split()
        paths_used += 1
        for item in fields[3:]:
            pin, _, net = item.rpartition("=")
            if pin.endswith("/CLK") or kinds.get(net) == "clock":
                break
            if net in index and net not in worst:
                worst.append(net)
        if len(worst) >= 200:
            break
worst = worst[:200]
chosen = np.array([index[n] for n in worst])
results["worst"] = {
    "paths": paths_used, "nets": len(worst),
    "routed_um": float(routed[chosen].sum()), "steiner_um": float(steiner[chosen].sum()), "hpwl_um": float(hpwl[chosen].sum()),
    "ratio_steiner": spread(routed[chosen] / np.maximum(steiner[chosen], 0.5)),
    "extracted_cap_ff": float(total_cap[chosen].sum()), "coupling_cap_ff": float(coupling_cap[chosen].sum()),
    "estimate_cap_ff": float(steiner[chosen].sum() * signal_cap),
    "setrc_on_routed_cap_ff": float(setrc_cap_routed[chosen].sum()),
    "extracted_res_ohm": float(resistance[chosen].sum()), "estimate_res_ohm": float(steiner[chosen].sum() * signal_res),
    "setrc_on_routed_res_ohm": float(setrc_res_routed[chosen].sum()),
    "cuts": float(cuts[chosen].sum()),
    "cap_ratio": spread(total_cap[chosen] / np.maximum(steiner[chosen] * signal_cap, 0.05)),
}
order = np.argsort(-(total_cap[chosen] - steiner[chosen] * signal_cap))
top = []
for i in order[:15]:
    k = chosen[i]
    top.append({"net": names[k], "pins": int(pins[k]), "hpwl": float(hpwl[k]), "steiner": float(steiner[k]), "routed": float(routed[k]),
                "cap": float(total_cap[k]), "coupling": float(coupling_cap[k]), "estimate_cap": float(steiner[k] * signal_cap),
                "res": float(resistance[k]), "cuts": int(cuts[k].sum()),
                "layers": {layer: float(length[k, j]) for j, layer in enumerate(layers) if length[k, j] > 0}})
results["worst_top"] = top
excess = total_cap[chosen] - steiner[chosen] * signal_cap
share = np.sort(excess)[::-1].cumsum() / excess.sum()
results["worst"]["excess_share_top10"] = float(share[9])
results["worst"]["excess_share_top50"] = float(share[49])

# Check the fit on nets that run mostly on one layer
dominant = []
for i, layer in enumerate(layers):
    mostly = (length[:, i] >= 0.8 * routed) & (routed >= 10)
    if mostly.any():
        dominant.append({"layer": layer, "nets": int(mostly.sum()), "um": float(routed[mostly].sum()),
                         "cap_per_um": float(total_cap[mostly].sum() / routed[mostly].sum()),
                         "coupling_per_um": float(coupling_cap[mostly].sum() / routed[mostly].sum()),
                         "cuts_per_um": float(cuts[mostly].sum() / routed[mostly].sum())})
results["dominant_layer"] = dominant

# Fit long nets alone, which carry the critical paths
long_nets = routed >= 30
long_cap, _ = least_squares(length[long_nets], total_cap[long_nets])
results["long_net_fit"] = {"nets": int(long_nets.sum()), "cap": {layer: float(long_cap[i]) for i, layer in enumerate(layers)}}

# Sum the extracted values per Steiner um, as the placement estimate sees them
valid = np.isfinite(steiner) & (steiner > 0)
results["per_steiner_um"] = {"cap": float(total_cap[valid].sum() / steiner[valid].sum()),
                             "res": float(resistance[valid].sum() / steiner[valid].sum()),
                             "cap_worst": float(total_cap[chosen].sum() / steiner[chosen].sum()),
                             "res_worst": float(resistance[chosen].sum() / steiner[chosen].sum())}

with open(f"{folder}/fit.json", "w") as handle:
    json.dump(results, handle, indent=1)
with open(f"{folder}/worst_nets.csv", "w") as handle:
    handle.write("net,pins,hpwl_um,steiner_um,routed_um,cuts,extracted_ff,coupling_ff,estimate_ff,extracted_ohm,estimate_ohm\n")
    for k in chosen:
        handle.write(f"{names[k]},{int(pins[k])},{hpwl[k]:.2f},{steiner[k]:.2f},{routed[k]:.2f},{int(cuts[k].sum())},"
                     f"{total_cap[k]:.3f},{coupling_cap[k]:.3f},{steiner[k] * signal_cap:.3f},{resistance[k]:.1f},{steiner[k] * signal_res:.1f}\n")
progress("wrote fit.json and worst_nets.csv")
fitted = " ".join(f"{layer} {value:.3f}" for layer, value in zip(layers, cap_layers))
progress(f"fitted wire capacitance in fF/um: {fitted}")
