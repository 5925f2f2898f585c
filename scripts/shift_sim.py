#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")
ICG = re.compile(r"^ICGx\d+(p\d+)?(DC)?_ASAP7_75t_(L|R|SL)$")

# Liberty models the clock gate by a state table, which Yosys leaves out, so the gate is written here: a
# latch on ENA or SE, transparent while CLK is low, ANDed with CLK.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

PHYSICAL_MODEL = """module {name} ();
endmodule
"""


PREFIX = "shift"


def fail(message):
    print(f"{PREFIX}: FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, "TMPDIR": "/tmp"})
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log: {log_path})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-30:]), end="")
        fail(f"{command[0]} exited with {result.returncode} (log: {log_path})")


# CELL TYPES
def netlist_cells(netlist_paths):
    cells = set()
    for path in netlist_paths:
        with open(path) as netlist:
            for line in netlist:
                match = re.match(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", line)
                if match:
                    cells.add(match.group(1))
    return cells


def cell_models(cells, folder):
    models = os.path.join(folder, "asap7_cells.v")
    libraries = []
    for flavour in sorted({re.sub(r".*_ASAP7_75t_", "", cell) for cell in cells}):
        if flavour not in FLAVOURS:
            fail(f"unknown cell flavour {flavour}")
        for group in GROUPS:
            pattern = f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_"
            found = sorted(name for name in os.listdir(LIBRARY) if name.startswith(pattern))
            if not found:
                fail(f"no Liberty file {pattern}* in {LIBRARY}")
            libraries.append(os.path.join(LIBRARY, found[0]))
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(folder, "yosys.log"), 300)

    # Yosys writes no function for a cell that it cannot read, so every output of a used cell must be driven
    modelled = set()
    with open(models) as text:
        for match in re.finditer(r"^module (\w+)\(.*?\);(.*?)^endmodule", text.read(), re.M | re.S):
            name, body = match.groups()
            modelled.add(name)
            for output in re.findall(r"output (\w+);", body):
                if name in cells and not re.search(rf"assign {output} =|\b{output} <=", body):
                    fail(f"the model of {name} leaves {output} undriven")
    extra = os.path.join(folder, "extra_cells.v")
    missing = []
    with open(extra, "w") as out:
        for cell in sorted(cells - modelled):
            if ICG.match(cell):
                out.write(ICG_MODEL.format(name=cell))
            elif PHYSICAL.match(cell):
                out.write(PHYSICAL_MODEL.format(name=cell))
            else:
                missing.append(cell)
    if missing:
        fail(f"no model for {' '.join(missing)}")
    return [models, extra]


# The capture bench counts the clock edges of every scan flop, so each scan flop model gets a counter on its
# own clock pin. It only observes and adds no event that the model does not already have.
def count_clock_edges(models):
    with open(models) as text:
        source = text.read()
    counter = "  integer clock_edges = 0;\n  always @(posedge CLK)\n    clock_edges <= clock_edges + 1;\nendmodule"
    source, count = re.subn(r"(^module SDFH\w+\(.*?)^endmodule", lambda match: match.group(1) + counter, source,
                            flags=re.M | re.S)
    if count == 0:
        fail(f"no scan flop model in {models}")
    with open(models, "w") as text:
        text.write(source)


# CHAIN FILE
def read_chains(path):
    chains = {}
    with open(path) as text:
        header = text.readline().split()
        if header != ["chain", "position", "instance", "x_um", "y_um", "load_inverted", "unload_inverted"]:
            fail(f"unexpected header in {path}")
        for number, line in enumerate(text, start=2):
            fields = line.split()
            if len(fields) != 7:
                fail(f"unparsed line {number} in {path}")
            chain = int(fields[0])
            position = int(fields[1])
            chains.setdefault(chain, [])
            if position != len(chains[chain]):
                fail(f"chain {chain} position {position} out of order in {path}")
            chains[chain].append(fields[2])
    return chains


def hierarchical(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return f"\\{name} "


def write_probes(chains, path):
    with open(path, "w") as out:
        for chain in sorted(chains):
            for position, flop in enumerate(chains[chain]):
                out.write(f"assign flop_qn[{chain}][{position}] = {flop}.QN;\n")


# The capture bench reads its flops only at chosen times. Verilator copies a task into every place that calls
# it, and at the top each copy would hold over 40,000 statements, so each probe is one always block that a task
# starts and waits 1 ps for.
def write_capture_probes(chains, path):
    flops = [(chain, position, flop) for chain in sorted(chains) for position, flop in enumerate(chains[chain])]
    probes = {
        "states": [f"flop_qn[{chain}][{position}] = {flop}.QN;" for chain, position, flop in flops],
        "inputs": [line for chain, position, flop in flops
                   for line in (f"flop_d[sample_pulse][{chain}][{position}] = {flop}.D;",
                                f"flop_si[sample_pulse][{chain}][{position}] = {flop}.SI;")],
        "edges": [f"flop_edges[{chain}][{position}] = {flop}.clock_edges;" for chain, position, flop in flops],
    }
    with open(path, "w") as out:
        out.write("int sample_pulse = 0;\n")
        for name, lines in probes.items():
            out.write(f"\nint {name}_request = 0;\n\nalways @({name}_request) begin\n")
            out.writelines(f"  {line}\n" for line in lines)
            out.write(f"end\n\ntask automatic sample_{name}();\n  {name}_request++;\n  #1;\nendtask\n")


# The top's chain order lists ports, top flops, latches and one line for each tile chain, which is expanded
# here from the tile's own chain order.
def read_top_chains(path, tile_chains):
    chains = {}
    description = {}
    with open(path) as text:
        if not text.readline().startswith("# chain position element kind"):
            fail(f"unexpected header in {path}")
        for number, line in enumerate(text, start=2):
            fields = line.split()
            if len(fields) < 4:
                fail(f"unparsed line {number} in {path}")
            chain = int(fields[0])
            name = fields[2]
            kind = fields[3]
            flops = chains.setdefault(chain, [])
            if kind == "flop":
                flops.append(f"dut.{hierarchical(name)}")
            elif kind == "tile":
                match = re.fullmatch(r"(tile_slot\[(\d+)\]\.tile_core)/scan_in\[(\d+)\]", name)
                if not match or len(fields) != 5:
                    fail(f"unparsed tile line {number} in {path}")
                tile_chain = int(match.group(3))
                if int(fields[4]) != len(tile_chains[tile_chain]):
                    fail(f"chain {chain}: tile chain {tile_chain} has {fields[4]} flops in {path} and "
                         f"{len(tile_chains[tile_chain])} in the tile's chain order")
                description[chain] = (len(flops), int(match.group(2)), int(fields[4]))
                flops.extend(f"dut.{hierarchical(match.group(1))}.{hierarchical(flop)}"
                             for flop in tile_chains[tile_chain])
            elif kind not in ("port", "latch"):
                fail(f"unknown element kind {kind} on line {number} in {path}")
    if sorted(chains) != list(range(32)) or sorted(description) != list(range(32)):
        fail(f"{path} does not describe 32 chains with a tile each")
    return chains, description


def main():
    global PREFIX
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["shift", "capture"], default="shift")
    parser.add_argument("--level", choices=["tile", "top"], default="tile")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    PREFIX = arguments.mode

    inputs = [arguments.netlist, arguments.chains]
    if arguments.level == "top":
        if not arguments.tile_netlist or not arguments.tile_chains:
            fail("the top needs --tile-netlist and --tile-chains")
        inputs += [arguments.tile_netlist, arguments.tile_chains]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    # patterns come in pairs that differ only in the bit ahead of each west segment's last flop
    if arguments.mode == "capture" and (arguments.patterns < 2 or arguments.patterns % 2 or arguments.patterns > 8):
        fail("--patterns must be 2, 4, 6 or 8")
    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    start = time.time()

    netlists = [os.path.abspath(arguments.netlist)]
    chain_path = os.path.abspath(arguments.chains)
    if arguments.level == "tile":
        tile_chains = read_chains(arguments.chains)
        chains = {chain: [f"dut.{hierarchical(flop)}" for flop in flops] for chain, flops in tile_chains.items()}
    else:
        netlists.append(os.path.abspath(arguments.tile_netlist))
        chains, description = read_top_chains(arguments.chains, read_chains(arguments.tile_chains))
        chain_path = os.path.join(folder, f"{arguments.mode}_chains.txt")
        with open(chain_path, "w") as out:
            for chain in sorted(chains):
                first, tile, tile_length = description[chain]
                fields = [chain, len(chains[chain]), first, tile]
                if arguments.mode == "capture":
                    fields.append(tile_length)
                out.write(" ".join(str(field) for field in fields) + "\n")
    models = cell_models(netlist_cells(netlists), folder)
    if arguments.mode == "shift":
        write_probes(chains, os.path.join(folder, "shift_probes.svh"))
    else:
        write_capture_probes(chains, os.path.join(folder, "capture_probes.svh"))
        count_clock_edges(models[0])

    # BUILD
    bench = os.path.join(ROOT, "tb", f"{arguments.mode}_tb_{arguments.level}.sv")
    top = f"{arguments.mode}_tb_{arguments.level}"
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    # C++ without optimization: at the top the compile falls from over 130 s to 45 s and the run grows by 20 s.
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", top,
         "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         f"-I{folder}", "--Mdir", objects, "-o", top, bench] + netlists + models,
        os.path.join(folder, "verilator.log"), 900)
    built = time.time()

    # RUN
    log_path = os.path.join(folder, "sim.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([os.path.join(objects, top), f"+chains={chain_path}",
                                     f"+seed={arguments.seed}", f"+patterns={arguments.patterns}",
                                     "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past 600 s (log: {log_path})")
    finished = time.time()
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(f"{PREFIX}:") or "%Error" in line or "%Fatal" in line:
            print(line)

    # VERDICT
    # Every chain of the file must report PASS, and the bench must end normally.
    passed = {int(match.group(1)) for line in lines
              for match in [re.match(rf"^{PREFIX}: chain (\d+) PASS", line)] if match}
    summary = any(re.match(rf"^{PREFIX}: \d+ chains PASS", line) for line in lines)
    print(f"{PREFIX}: build {built - start:.0f} s, simulation {finished - built:.0f} s")
    if result.returncode != 0 or not summary or passed != set(chains):
        fail(f"{len(set(chains) - passed)} of {len(chains)} chains not passed, exit code {result.returncode}")
    print(f"{PREFIX}: PASS {arguments.level}, {len(chains)} chains")


if __name__ == "__main__":
    main()
