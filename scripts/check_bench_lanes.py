#!/usr/bin/env python3
"""Testbench at another lane count"""

import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOOL = "check_bench_lanes"
RUN_SECONDS = 600


def say(text):
    print(f"{TOOL}: {text}", flush=True)


def fail(text):
    say(f"FAULT {text}")
    say("FAIL")
    sys.exit(1)


# Behavioral model of an ASAP7 clock gate: a latch open while CLK is low, on ENA or SE
GATE_MODEL = """module {name} (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_q;
  always_latch
    if (!CLK)
      enable_q = ENA | SE;
  assign GCLK = CLK & enable_q;
endmodule
"""


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    root = Path(__file__).resolve().parent.parent
    lanes = int(os.environ.get("LANES", "3"))
    jobs = int(os.environ.get("JOBS", "2"))
    build = Path(os.environ.get("CHECK_OUT", root / "build" / "checks" / f"bench_lanes{lanes}")).resolve()
    design = json.loads((root / "design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    build.mkdir(parents=True, exist_ok=True)
    for stale in build.glob("run*.log"):
        stale.unlink()

    # Copy the RTL with the top's LANES default set, because the testbench keeps the top's parameters
    rtl = build / "rtl"
    rtl.mkdir(exist_ok=True)
    sources = []
    for name in design["files"]:
        text = (root / name).read_text()
        if Path(name).name == f"{design['top']}.sv":
            text, count = re.subn(r"(parameter\s+int\s+LANES\s*=\s*)\d+", rf"\g<1>{lanes}", text)
            if count != 1:
                fail(f"{name} has {count} LANES parameters, expected 1")
        target = rtl / Path(name).name
        target.write_text(text)
        sources.append(target)
    say(f"{len(sources)} RTL files copied to {rtl} with LANES {lanes}")

    # Model the kit's clock gates, the only kit cells in the RTL
    cells = sorted({cell for path in sources for cell in re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", path.read_text())})
    if any(not cell.startswith("ICG") for cell in cells):
        fail(f"kit cells without a model: {', '.join(cell for cell in cells if not cell.startswith('ICG'))}")
    models = build / "cell_models.sv"
    models.write_text("".join(GATE_MODEL.format(name=cell) for cell in cells))
    say(f"clock gate models: {', '.join(cells) or 'none'}")

    # Build the bench with Verilator
    memories = [root / "sim" / "fakeram_256x128.v"]
    obj = build / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-j", str(jobs), "--output-groups", str(jobs),
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", str(obj),
               "--top-module", bench["top"], "-o", "bench", *map(str, [models, *memories, *sources]),
               *(str(root / name) for name in bench["files"])]
    say(f"building the bench with Verilator on {jobs} jobs")
    start = time.time()
    with open(build / "build.log", "w") as log:
        result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Verilator build failed (exit {result.returncode}), see {build / 'build.log'}")
    say(f"built in {time.time() - start:.0f} s")

    # Run every plusargs entry of the bench from the repository root, as sign-off does
    runs = bench["plusargs"]

    def run(index):
        plusargs = runs[index]
        log_path = build / f"run{index:02d}.log"
        start = time.time()
        with open(log_path, "w") as log:
            try:
                result = subprocess.run([str(obj / "bench"), *plusargs.split(), f"+period_ns={period}"], cwd=root,
                                        stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
        lines = log_path.read_text(errors="replace").splitlines()
        bench_lines = [line for line in lines if line.startswith("BENCH ")]
        passed = code == 0 and bench_lines == ["BENCH PASS"] and not any("%Error" in line for line in lines)
        failure = next((line for line in lines if "MISMATCH" in line or "BENCH FAIL" in line or "%Error" in line), "")
        first = next((line for line in lines if "MISMATCH" in line), failure)
        verdict = "passed" if passed else f"FAILED (exit {code})"
        say(f"run {index + 1} of {len(runs)} {run_name(plusargs)}: {verdict} in {time.time() - start:.1f} s"
            + ("" if passed else f"\n    {first}\n    log {log_path}"))
        return passed, lines

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run, range(len(runs))))

    # Check that the build is the one asked for
    counts = {int(match[1]) for _, lines in results for line in lines for match in [re.search(r"ID 0x\w+: LANES (\d+)", line)]
              if match}
    if counts != {lanes}:
        fail(f"the bench read LANES {sorted(counts)} from ID, expected {lanes}")

    # Report the weight-set time, which the bench judges against 64 cycles at four lanes only
    for _, lines in results:
        for line in lines:
            if "cycles per weight set" in line or "not the planned build" in line:
                say(f"weight-set time: {line.split('] ', 1)[-1]}")
    if lanes != 4:
        say(f"the bench judges the 64-cycle weight set at LANES 4 only; at LANES {lanes} it reports the figure without failing")

    failed = sum(1 for passed, _ in results if not passed)
    say(f"{len(runs) - failed} of {len(runs)} runs passed at LANES {lanes}")
    if failed:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
