#!/usr/bin/env python3
# Hold share of the register groups in the workload run

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import breakdown  # noqa: E402

HARNESS = os.path.join(HERE, "hold_harness.sv")
DESIGN_SCOPE = "hold_harness.bench.dut"
TAG = re.compile(r"\$_\w+$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
KEYWORDS = {"module", "logic", "wire", "input", "output", "assign", "always_ff", "always_comb", "if", "else",
            "for", "case", "begin", "end", "function", "return", "localparam", "parameter", "genvar", "assert"}
INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?(\w+)\s*\(\s*\.", re.S)
ALWAYS = re.compile(r"\balways_ff\s*@\(\s*posedge\s+(\w+)\s*\)")
ASSIGNED = re.compile(r"(?:^|[;\n]|\bbegin\b|\belse\b|\)|:)\s*(\{[^{}]*\}|\w+)(?:\s*\[[^\]]*\])*\s*<=")


def fail(message):
    print(f"hold_share: FAIL {message}")
    sys.exit(1)


def progress(message):
    print(f"hold_share: {message}", flush=True)


# Instances and always_ff blocks of each module
def read_modules(files):
    modules = {}
    for path in files:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = found.groups()
            instances = {instance: module for module, instance in INSTANCE.findall(body) if module not in KEYWORDS}
            modules[name] = {"instances": instances, "blocks": always_blocks(body, name)}
    return modules


def always_blocks(body, module):
    blocks = []
    for found in ALWAYS.finditer(body):
        rest = body[found.end():]
        words = re.finditer(r"\bbegin\b|\bend\b|;", rest)
        first = next(words, None)
        if first is None:
            fail(f"{module}: always_ff without a body")
        end = first.end()
        if first.group() == "begin":
            depth = 1
            for word in words:
                depth += {"begin": 1, "end": -1}.get(word.group(), 0)
                if depth == 0:
                    end = word.end()
                    break
            if depth:
                fail(f"{module}: unbalanced begin and end")
        registers = []
        for target in ASSIGNED.findall(rest[:end]):
            for register in target.strip("{}").split(","):
                register = register.strip().split("[")[0]
                if register not in registers:
                    registers.append(register)

        # Skip blocks that only hold assertions
        if registers:
            blocks.append((found.group(1), registers))
    return blocks


# Module of an instance path, generate labels skipped
def module_at(modules, top, scope):
    module = top
    for segment in scope.split(".") if scope else []:
        child = modules[module]["instances"].get(segment.split("[")[0])
        if child in modules:
            module = child
    return module


def block_of(path, modules, top):
    scope, _, register = path.rpartition(".")
    blocks = modules[module_at(modules, top, scope)]["blocks"]
    for index, (clock, registers) in enumerate(blocks):
        if register.split("[")[0] in registers:
            return scope, index
    return None


# Design variables as {path: (id, width)}
def read_header(vcd):
    variables = {}
    scopes = []
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                fail(f"unparsed line in the trace's header: {line.strip()[:80]}")
            path = ".".join(scopes + [words[4]])
            if path.startswith(DESIGN_SCOPE + "."):
                variables[path[len(DESIGN_SCOPE) + 1:]] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            return variables
    fail("the trace has no $enddefinitions")


# Locked testbench under the trace harness
def simulate(args, copy, design):
    bench = design["bench"]
    sources = [os.path.join(copy, file) for file in design["files"] + bench["files"]]
    model_folder = os.path.join(copy, "tests", "models")
    models = sorted(os.path.join(model_folder, file) for file in os.listdir(model_folder) if file.endswith(".v"))
    defines = [f"+define+{name}={value}" for name, value in bench["defines"].items()]
    obj = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "--timescale", bench["timescale"],
               "-j", str(args.threads), "--top-module", "hold_harness", "-Mdir", obj,
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    command += [f"-I{os.path.join(copy, folder)}" for folder in design["inc"]] + defines + models + sources + [HARNESS]
    progress(f"building the bench with the trace harness in {obj}")
    start = time.time()
    with open(os.path.join(args.work, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"bench build exit {status}, see {args.work}/build.log")
    progress(f"built in {time.time() - start:.0f} s")

    # Run the workload as sign-off does, with the period last
    plusargs = next((line.split() for line in bench["plusargs"] if f"+test={args.test}" in line.split()), None)
    if plusargs is None:
        fail(f"design.json has no run of test {args.test}")
    trace = os.path.join(args.work, "trace.vcd")
    log_path = os.path.join(args.work, "run.log")
    progress(f"running {' '.join(plusargs)} in {copy}")
    with open(log_path, "w") as log:
        status = subprocess.run([os.path.join(obj, "Vhold_harness")] + plusargs + [f"+trace={trace}", "+period_ns=1"],
                                cwd=copy, stdout=log, stderr=subprocess.STDOUT).returncode
    verdicts = [line.strip() for line in open(log_path) if line.startswith("BENCH ")]
    if status or verdicts != ["BENCH PASS"]:
        fail(f"bench run exit {status}, verdict {verdicts or 'none'}, see {log_path}")
    progress("bench run: BENCH PASS")
    return trace


# Group changes and macro clock pulses at each core_clk edge
class Counter:

    def __init__(self, groups_of_id, clock_id, valid_id, ports):
        self.groups_of_id = groups_of_id
        self.clock_id = clock_id
        self.valid_id = valid_id
        self.ports = ports
        self.current = {}
        self.snapshot = {}
        self.dirty = set()
        self.changed = collections.Counter()
        self.changed_traffic = collections.Counter()
        self.pulses = collections.Counter()
        self.cycles = 0
        self.traffic = 0
        self.edge = False

    # Compare the registers once the edge's time step is over
    # A VCD lists the changes of one time step in no causal order, so a register that changes at an edge
    # may come before or after the clock itself.
    def close_step(self):
        if not self.edge:
            return

        # The macro gate passes an edge whose enables were set in the cycle before it
        for write, read in self.ports:
            key = (self.snapshot.get(write) == "1", self.snapshot.get(read) == "1")
            self.pulses[key] += any(key)
        moved = set()
        for identifier in self.dirty:
            if self.current[identifier] != self.snapshot.get(identifier):
                moved.update(self.groups_of_id[identifier])
            self.snapshot[identifier] = self.current[identifier]
        self.dirty.clear()
        active = self.current.get(self.valid_id) == "1"
        self.cycles += 1
        self.traffic += active
        for group in moved:
            self.changed[group] += 1
            if active:
                self.changed_traffic[group] += 1
        for write, read in self.ports:
            self.snapshot[write] = self.current.get(write)
            self.snapshot[read] = self.current.get(read)
        self.edge = False

    def read(self, trace):
        watched = set(self.groups_of_id) | {self.valid_id} | {port for pair in self.ports for port in pair}
        with open(trace) as vcd:
            read_header(vcd)
            time_now = 0
            for line in vcd:
                head = line[0]
                if head == "#":
                    self.close_step()
                    time_now = int(line[1:])
                    continue
                if head in "bBrR":
                    value, identifier = line[1:].split()
                elif head in "01xXzZ":
                    value, identifier = head, line[1:].strip()
                else:
                    continue
                if identifier == self.clock_id:
                    if value == "1" and self.current.get(identifier) == "0":
                        self.edge = True
                    self.current[identifier] = value
                elif identifier in watched:
                    if time_now == 0:
                        self.snapshot[identifier] = value
                    self.current[identifier] = value
                    if identifier in self.groups_of_id:
                        self.dirty.add(identifier)
            self.close_step()


def main():
    parser = argparse.ArgumentParser(description="Share of workload cycles in which each register group holds")
    parser.add_argument("--copy", default="build/whinchat_sopt_l4", help="folder of the level's sources and cases")
    parser.add_argument("--netlist", help="flat netlist that names the flops and their gates")
    parser.add_argument("--work", required=True, help="scratch folder for the build and the trace")
    parser.add_argument("--trace", help="trace of an earlier run, in place of a new build and run")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=8860, help="core_clk edges of the whole run")
    parser.add_argument("--out", help="hold table for l4lp/breakdown.py (default WORK/hold_share.tsv)")
    args = parser.parse_args()
    copy = os.path.abspath(args.copy)
    args.work = os.path.abspath(args.work)
    netlist = args.netlist or os.path.join(copy, "build", "whinchat_sopt", "final.v")
    out = args.out or os.path.join(args.work, "hold_share.tsv")
    os.makedirs(args.work, exist_ok=True)
    try:
        design = json.load(open(os.path.join(copy, "design.json")))
    except (OSError, ValueError) as error:
        fail(f"design.json of {copy}: {error}")

    # Find each flop's clock gate in the netlist
    progress(f"reading {netlist}")
    instances = breakdown.read_netlist(netlist)
    network = breakdown.ClockNetwork(instances)
    flops = {}
    macros = []
    for name, (cell, pins) in instances.items():
        if cell.startswith("fakeregfile"):
            macros.append(name.rpartition(".")[0])
        elif breakdown.is_register(cell) and not breakdown.is_gate(cell):
            gate = network.gate_of(name)
            if gate is None:
                fail(f"no clock gate or port above {name}")
            flops[TAG.sub("", name)] = gate
    progress(f"{len(flops):,} flops behind {len(set(flops.values()))} gates, {len(macros)} SRAM macros")

    # Split each gate's flops into the RTL's always_ff blocks
    modules = read_modules([os.path.join(copy, file) for file in design["files"]])
    blocks = {}
    for flop, gate in flops.items():
        found = block_of(flop, modules, design["top"])
        if found is None:
            fail(f"no always_ff block assigns {flop}")
        blocks.setdefault((gate, *found), []).append(flop)

    # Run the bench, or take the trace given
    trace = args.trace or simulate(args, copy, design)
    progress(f"reading {trace}")
    with open(trace) as vcd:
        variables = read_header(vcd)
    for name in ["core_clk", "in_valid"] + [f"{macro}.{port}" for macro in macros for port in ("write_enable", "read_enable")]:
        if name not in variables:
            fail(f"the trace has no {name}")

    # Give each traced register the groups it belongs to
    groups_of_id = collections.defaultdict(set)
    missing = []
    for key, members in blocks.items():
        for flop in members:
            signal = flop
            if flop not in variables or variables[flop][1] != 1:
                found = BIT.match(flop)
                signal = found.group(1) if found else flop
            if signal not in variables:
                missing.append(flop)
                continue
            groups_of_id[variables[signal][0]].update({key, (key[0], "", -1)})
    if missing:
        fail(f"{len(missing)} flops have no register in the trace, such as {missing[:5]}")

    # Count the cycles in which each group keeps every bit
    start = time.time()
    ports = [(variables[f"{macro}.write_enable"][0], variables[f"{macro}.read_enable"][0]) for macro in macros]
    counter = Counter(groups_of_id, variables["core_clk"][0], variables["in_valid"][0], ports)
    counter.read(trace)
    cycles, traffic = counter.cycles, counter.traffic
    if cycles != args.cycles or traffic == 0:
        fail(f"the trace has {cycles} core_clk edges, not {args.cycles}, and {traffic} with in_valid set")
    progress(f"{cycles:,} core_clk edges, {traffic:,} with in_valid set, read in {time.time() - start:.0f} s")

    # Write the table of gates, with the blocks of gates that hold several
    gates = collections.defaultdict(list)
    for key in blocks:
        gates[key[0]].append(key)
    rows = []
    for gate in sorted(gates, key=gate_order):
        keys = sorted(gates[gate], key=lambda key: (key[1], key[2]))
        whole = (gate, "", -1)
        rows.append((gate, "", "", "", sum(len(blocks[key]) for key in keys), cycles,
                     cycles - counter.changed[whole], traffic, traffic - counter.changed_traffic[whole]))
        for key in keys if len(keys) > 1 else []:
            scope, index = key[1], key[2]
            registers = modules[module_at(modules, design["top"], scope)]["blocks"][index][1]
            label = ".".join(filter(None, [scope.removeprefix(gate.rpartition(".")[0]).strip("."), registers[0]]))
            rows.append((gate, label, scope, ",".join(registers), len(blocks[key]), cycles,
                         cycles - counter.changed[key], traffic, traffic - counter.changed_traffic[key]))
    with open(out, "w") as table:
        table.write("gate\tblock\tscope\tregisters\tflops\tcycles\theld\ttraffic_cycles\ttraffic_held\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")
    progress(f"wrote {out}")

    # Print the table and the macro clock pulses
    print()
    lines = [(gate if not label else f"  {label}", count, f"{100 * held / cycles:.1f}", f"{100 * traffic_held / traffic:.1f}")
             for gate, label, _, _, count, cycles, held, traffic, traffic_held in rows]
    width = max(len(line[0]) for line in lines)
    print(f"{'Gate and block':<{width}}  {'Flops':>5}  {'Held, run %':>11}  {'Held, traffic %':>15}")
    for line in lines:
        print(f"{line[0]:<{width}}  {line[1]:>5}  {line[2]:>11}  {line[3]:>15}")
    print()
    pulses = counter.pulses
    print(f"SRAM clock pulses of {len(macros)} macros: {sum(pulses.values()):,}, "
          f"{pulses[(True, True)]:,} for a write and a read, {pulses[(True, False)]:,} for a write only, "
          f"{pulses[(False, True)]:,} for a read only")
    print(f"hold_share: PASS, {cycles:,} cycles, {traffic:,} of them with in_valid set")


def gate_order(gate):
    ranks = ["u_rotator", "u_delay_line", "u_stokes_correlator", "u_kalman_tracker", "u_jones_convert.table",
             "u_jones_convert.j21", "u_jones_convert.j3_product", "u_jones_convert.j3_sum",
             "u_jones_convert.coef_sum", "u_jones_convert.broadcast", "u_ring_interface", "u_core_reset",
             "u_ring_reset"]
    for rank, prefix in enumerate(ranks):
        if gate.startswith(prefix):
            return (rank, gate)
    return (len(ranks), gate)


if __name__ == "__main__":
    main()
