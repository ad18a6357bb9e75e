#!/usr/bin/env python3
"""Mutant equivalence check"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOOL = "check_mutant_equivalence"

# Each mutant is one edit of one RTL file, numbered as in sign-off's mutants.csv. A mutant
# inside the column sequencer is joined with the original module in a miter. The pilot
# writer's mutant holds only with the operation sequencer that drives it, so it runs beside
# the original writer in the harness of check_mutant_equivalence.sv, whose output differ
# is the miter's.
PILOT_START = ("    if (start) begin\n"
               "      bank_q <= bank;\n"
               "      final_index_q <= {estimates, 2'b00} - 8'd1;\n"
               "      index_q <= 8'd0;\n")
SIGMA_LOAD = "    if (sigma_ready_q && !active_sigma_q) begin\n"

MUTANTS = {
    "15": {
        "what": "u_pilot_writer.start inverted as the condition of final_index_q",
        "file": "zeq_pilot_writer.sv",
        "old": PILOT_START,
        "new": ("    if (!start) begin\n"
                "      final_index_q <= {estimates, 2'b00} - 8'd1;\n"
                "    end\n"
                "    if (start) begin\n"
                "      bank_q <= bank;\n"
                "      index_q <= 8'd0;\n"),
    },
    "105": {
        "what": "u_engine.u_seq.active_sigma_q stuck at 0 in the condition of sigma_q",
        "file": "zeq_column_seq.sv",
        "old": SIGMA_LOAD,
        "new": "    if (sigma_ready_q && !1'b0) begin\n",
    },

    # Mutants that change an output, to show that the check fails on them
    "control_pilot": {
        "what": "one estimate fewer in final_index_q, which ends a pilot set early",
        "file": "zeq_pilot_writer.sv",
        "old": "      final_index_q <= {estimates, 2'b00} - 8'd1;\n",
        "new": "      final_index_q <= {estimates, 2'b00} - 8'd5;\n",
    },
    "control_sigma": {
        "what": "u_engine.u_seq.sigma_ready_q stuck at 0 in the condition of sigma_q, which never loads sigma_q",
        "file": "zeq_column_seq.sv",
        "old": SIGMA_LOAD,
        "new": "    if (1'b0 && !active_sigma_q) begin\n",
    },
}

# Tops by mutated file: the harness for the pilot writer, the module itself otherwise
HARNESS = {
    "zeq_pilot_writer.sv": ("zeq_pilot_harness", ["zeq_pkg.sv", "zeq_sequencer.sv", "zeq_pilot_writer.sv"]),
}
MODULES = {
    "zeq_column_seq.sv": ("zeq_column_seq", ["zeq_pkg.sv", "zeq_column_seq.sv"]),
}

# Time for ABC's sequential equivalence engine on each mutant
PROVE_SECONDS = 900
PDR_SECONDS = 600


def say(text):
    print(f"{TOOL}: {text}", flush=True)


def run(command, log, timeout, folder):
    # Keep Yosys on one thread, so that the check can run beside the flow
    environment = dict(os.environ, YOSYS_MAX_THREADS="1")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True,
                                    timeout=timeout, cwd=folder, env=environment)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def tail(path, count=20):
    lines = Path(path).read_text(errors="replace").splitlines()
    print("\n".join(f"    {line}" for line in lines[-count:]))


def read_commands(top, files):
    return [
        f"read_slang --top {top} --ignore-assertions {' '.join(map(str, files))}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "memory -nomap",
        "opt_clean",
    ]


def build_miter(mutant, rtl, harness, work):
    """Copy the RTL, apply the edit to one copy, and write the miter as AIGER"""
    name = mutant["file"]
    source = rtl / name
    if not source.exists():
        return f"missing input {source}"
    text = source.read_text()
    matches = text.count(mutant["old"])
    if matches != 1:
        return f"the edit matches {matches} places in {name}, 1 expected"
    edited = text.replace(mutant["old"], mutant["new"])

    # Read the harness with the original module and the mutant under its own name
    if name in HARNESS:
        top, files = HARNESS[name]
        module = name.removesuffix(".sv")
        edited, renamed = re.subn(rf"^module {module}\b", f"module {module}_mutant", edited, flags=re.M)
        if renamed != 1:
            return f"{name} does not declare module {module}"
        for file in files:
            if not (rtl / file).exists():
                return f"missing input {rtl / file}"
        mutated = work / f"{module}_mutant.sv"
        mutated.write_text(edited)
        commands = read_commands(top, [rtl / file for file in files] + [mutated, harness])
        commands += [f"rename {top} miter"]

    # Read the original and the mutated module apart, and join them in a miter
    else:
        top, files = MODULES[name]
        gate = work / "gate"
        gate.mkdir()
        for file in files:
            if not (rtl / file).exists():
                return f"missing input {rtl / file}"
            shutil.copy(rtl / file, gate / file)
        (gate / name).write_text(edited)
        commands = read_commands(top, [rtl / file for file in files])
        commands += [f"rename {top} gold", "hierarchy -top gold", "design -stash gold"]
        commands += read_commands(top, [gate / file for file in files])
        commands += [f"rename {top} gate", "hierarchy -top gate", "design -copy-from gold -as gold gold",
                     "miter -equiv -flatten gold gate miter"]

    # Give undefined bits and every flop the value 0 in both halves, and map to an AIG. No
    # opt pass may choose a value for an x, because it could choose apart in the two halves.
    aiger = work / "miter.aig"
    commands += [
        "hierarchy -top miter",
        "setundef -zero",
        "memory_map",
        "opt -keepdc -fast",
        "techmap",
        "setundef -zero",
        "opt -keepdc -fast",
        "dffunmap",
        "select -assert-none t:$_DLATCH* t:$_SR* t:$_DFFSR* t:$_ALDFF* t:$_DFF_N_",
        "aigmap",
        "setundef -zero -init",
        "select -assert-count 1 o:*",
        "stat",
        f"write_aiger -zinit {aiger}",
    ]
    script = work / "miter.ys"
    script.write_text("\n".join(commands) + "\n")
    status = run(["yosys", "-q", "-l", str(work / "miter.log"), "-s", str(script)], work / "yosys.out", 900, work)
    if status != 0 or not aiger.exists():
        tail(work / "yosys.out")
        return "yosys could not build the miter"
    return None


def prove(work):
    """Run ABC's sequential equivalence engine on the miter, and return its verdict"""
    log = work / "abc.log"
    commands = f"read_aiger {work / 'miter.aig'}; print_stats; dprove -v -T {PDR_SECONDS}"
    status = run(["yosys-abc", "-c", commands], log, PROVE_SECONDS, work)
    if status is None:
        return "undecided", f"ABC ran past {PROVE_SECONDS} s"
    text = log.read_text(errors="replace")
    stats = re.search(r"i/o\s*=\s*(\d+)/\s*(\d+)\s+lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", text)
    if not stats:
        return "undecided", "ABC did not read the miter"
    size = f"{stats[1]} inputs, {stats[3]} flops, {stats[4]} AND gates"
    if stats[3] == "0" or stats[4] == "0":
        return "undecided", f"{size}, so the edit reached no register and the miter proves nothing"
    if re.search(r"^Networks are equivalent", text, re.M):
        if re.search(r"^Property proved using interpolation", text, re.M):
            method = "interpolation"
        elif re.search(r"^Verification of invariant with \d+ clauses was successful", text, re.M):
            method = "property directed reachability, invariant checked"
        else:
            method = "ABC dprove"
        return "equivalent", f"{size}, proved by {method}"
    if re.search(r"^Networks are not equivalent", text, re.M | re.I):
        frame = re.search(r"was asserted in frame (\d+)", text)
        return "different", f"{size}, an output differs in cycle {frame[1]}" if frame else size
    return "undecided", f"{size}, ABC ended with no verdict (exit {status})"


def main():
    parser = argparse.ArgumentParser(description="Prove that surviving mutants change no output")
    parser.add_argument("mutants", nargs="*", default=["15", "105"],
                        help=f"mutants to prove, from {', '.join(MUTANTS)}")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    rtl = Path(os.environ.get("RTL_DIR", root / "rtl")).resolve()
    harness = root / "scripts" / "check_mutant_equivalence.sv"
    build = Path(os.environ.get("CHECK_OUT", root / "build" / "checks" / "mutant_equivalence")).resolve()
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            say(f"FAULT {tool} is not on PATH")
            say("FAIL")
            sys.exit(1)

    faults = 0
    for name in arguments.mutants:
        if name not in MUTANTS:
            say(f"FAULT no mutant named {name}")
            faults += 1
            continue
        mutant = MUTANTS[name]
        work = build / name
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        say(f"mutant {name}: {mutant['what']}")

        # Build the miter of the RTL against the mutant
        say(f"mutant {name}: building the miter from {rtl}")
        problem = build_miter(mutant, rtl, harness, work)
        if problem:
            say(f"FAULT mutant {name}: {problem}")
            faults += 1
            continue

        # Prove that no input sequence from a start of zeros makes an output differ
        say(f"mutant {name}: proving with ABC dprove, at most {PROVE_SECONDS} s")
        verdict, detail = prove(work)
        say(f"mutant {name}: {verdict} ({detail}), log in {work / 'abc.log'}")
        if verdict != "equivalent":
            say(f"FAULT mutant {name} is {verdict}, not proved equivalent")
            faults += 1

    if faults:
        say(f"FAIL ({faults} faults)")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
