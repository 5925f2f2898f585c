#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCHES = {
    "functional": "power_workload_tb",
    "shift": "power_shift_tb",
}


def fail(message):
    print(f"power: FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, "TMPDIR": "/tmp"})
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran past {timeout} s (log: {log_path})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"{os.path.basename(command[0])} exited with {result.returncode} (log: {log_path})")
    with open(log_path) as log:
        return log.read()


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing input {path}")


# ACTIVITY WINDOWS
# Verilator's SAIF counts from time zero to the end of the run, whatever $dumpvars says, so a window is the
# difference of two runs that stop at its two ends.
SAIF_NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) "
                      r"\(TC (\d+)\)\)$")


def saif_duration(path):
    with open(path) as text:
        for line in text:
            match = re.match(r"^\(DURATION (\d+)\)$", line.strip())
            if match:
                return int(match.group(1))
    fail(f"no DURATION in {path}")


# OpenSTA reads one top scope, so the package scopes that Verilator writes beside the bench are left out.
def subtract_saif(opened, closed, window, bench):
    start = saif_duration(opened)
    end = saif_duration(closed)
    if end <= start:
        fail(f"the window closes at {end} ps, not after it opens at {start} ps")
    nets = 0
    skipping = False
    with open(opened) as first, open(closed) as second, open(window, "w") as out:
        for number, (line_open, line_close) in enumerate(zip(first, second), start=1):
            line_open = line_open.rstrip("\n")
            line_close = line_close.rstrip("\n")
            scope = re.match(r"^ \(INSTANCE (\S+)$", line_close)
            if scope:
                skipping = scope.group(1) != bench
            if skipping:
                skipping = line_close != " )"
                continue
            match_open = SAIF_NET.match(line_open)
            match_close = SAIF_NET.match(line_close)
            if match_open and match_close and match_open.group(2) == match_close.group(2):
                counts = [int(match_close.group(index)) - int(match_open.group(index)) for index in range(3, 9)]
                if min(counts) < 0:
                    fail(f"negative count for {match_close.group(2)} on line {number} of {closed}")
                states = " ".join(f"({state} {count})" for state, count in zip(["T0", "T1", "TZ", "TX", "TB", "TC"],
                                                                             counts))
                out.write(f"{match_close.group(1)}{match_close.group(2)} {states})\n")
                nets += 1
            elif line_open.startswith("(DURATION") and line_close.startswith("(DURATION"):
                out.write(f"(DURATION {end - start})\n")
            elif line_open == line_close:
                out.write(line_close + "\n")
            else:
                fail(f"line {number} differs in structure between {opened} and {closed}")
        if first.readline() or second.readline():
            fail(f"{opened} and {closed} differ in length")
    return end - start, nets


def activity(arguments):
    netlists = [os.path.join(arguments.top_results, "6_final.v"), os.path.join(arguments.tile_results, "6_final.v")]
    top_chains = os.path.join(arguments.top_results, "scan_chains.txt")
    tile_chains = os.path.join(arguments.tile_results, "scan_chains.txt")
    require(netlists + [top_chains, tile_chains])
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)

    # SHIFT SIMULATION
    # The shift simulation must pass on the same netlists. Its cell models, flop probes and chain description
    # then serve both benches here.
    shift_folder = os.path.join(folder, "shift_sim")
    started = time.time()
    run([sys.executable, os.path.join(ROOT, "scripts", "shift_sim.py"), "--level", "top", "--netlist", netlists[0],
         "--chains", top_chains, "--tile-netlist", netlists[1], "--tile-chains", tile_chains, "--out", shift_folder,
         "--seed", "1", "--threads", str(arguments.threads)], os.path.join(folder, "shift_sim.log"), 3600)
    models = [os.path.join(shift_folder, name) for name in ("asap7_cells.v", "extra_cells.v")]
    chain_path = os.path.join(shift_folder, "shift_chains.txt")
    require(models + [chain_path, os.path.join(shift_folder, "shift_probes.svh")])
    print(f"power: shift simulation passed on the netlists in {time.time() - started:.0f} s")

    benches = {
        "functional": ["rtl/dwe_pkg.sv", "model/dwe_model.sv", "tb/dwe_tb.sv", "scripts/power_workload_tb.sv"],
        "shift": ["tb/shift_tb_top.sv", "scripts/power_shift_tb.sv"],
    }
    plusargs = {
        "functional": ["+test=workload", "+seed=1"],
        "shift": [f"+chains={chain_path}", "+seed=1"],
    }
    for peak in arguments.peaks:
        bench = BENCHES[peak]
        objects = os.path.join(folder, f"obj_{peak}")
        shutil.rmtree(objects, ignore_errors=True)
        started = time.time()
        # Yosys names most cells with a leading underscore, which Verilator leaves out of its activity file
        # unless told. C++ without optimization builds in a third of the time.
        run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
             "-j", str(arguments.threads), "--top-module", bench, "--timescale", "1ps/1ps", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             f"-I{shift_folder}", "--Mdir", objects, "-o", bench]
            + [os.path.join(ROOT, path) for path in benches[peak]] + netlists + models,
            os.path.join(folder, f"verilator_{peak}.log"), 3600)
        built = time.time()

        # Both runs start from the same random state, so they agree up to the moment the first one stops.
        lines = {}
        for stop in ("open", "close"):
            saif = os.path.join(folder, f"{peak}_{stop}.saif")
            if os.path.exists(saif):
                os.remove(saif)
            log_name = f"sim_{peak}_{stop}.log"
            text = run([os.path.join(objects, bench), f"+stop={stop}", f"+activity={saif}",
                        "+verilator+rand+reset+2", "+verilator+seed+1"] + plusargs[peak],
                       os.path.join(folder, log_name), 3600)
            problems = [line for line in text.splitlines() if re.search(r"MISMATCH|BENCH FAIL|%Error|%Fatal", line)]
            if problems:
                print("\n".join(problems[:10]))
                fail(f"the {peak} bench reported errors on the netlists (log: {log_name})")
            window = [line for line in text.splitlines() if line.startswith("power: window")]
            if not window or not os.path.isfile(saif):
                fail(f"the {peak} run ended before its window {'opened' if stop == 'open' else 'closed'}")
            lines[stop] = window[-1]
        simulated = time.time()

        if peak == "functional":
            commits = re.search(r"(\d+) of them with a table commit", lines["close"])
            if not commits or int(commits.group(1)) == 0:
                fail("the functional window holds no table commit")
        duration, nets = subtract_saif(os.path.join(folder, f"{peak}_open.saif"),
                                       os.path.join(folder, f"{peak}_close.saif"),
                                       os.path.join(folder, f"{peak}.saif"), bench)
        print(f"power: {peak} activity: {lines['close'][len('power: '):]}")
        print(f"power: {peak} activity: {duration} ps window, {nets} nets; build {built - started:.0f} s, "
              f"simulation {simulated - built:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--tile-results", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--peaks", default="functional,shift")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    arguments.peaks = arguments.peaks.split(",")
    for peak in arguments.peaks:
        if peak not in BENCHES:
            fail(f"unknown peak {peak}")
    activity(arguments)


if __name__ == "__main__":
    main()
